.. ===========================================================================
.. checks.rst  The layout's own checks seen to fail
.. ===========================================================================

=========================================
Own checks: failures on bad input
=========================================

1. Checks
=========

Each own check of the layout was run once on an input that must fail, and
failed with exit status 1. The table below lists the input and the line
that each printed; the reports were those of r13 with one value changed.

===================== ================================================ ===================================================================
Check                 Bad input                                        Output
===================== ================================================ ===================================================================
check_clock.py        schedule with tag_table_read at -90 ps           FAIL: tag_table_read at SS: -59.1 ps, +30.9 ps from -90.0
check_clock.py        core_clk registers up to 365 ps at SS            FAIL: insertion delay 365.0 ps over 350 ps
check_clock.py        report without its registers rows                FAIL: garbage.csv has no registers core_clk
check_clock.py        r07's layout against the first FF values         FAIL: tag_state_write at FF: +15.5 ps, +15.5 ps from +0.0
check_hold_buffers.py hold buffer area set to 900 um2                  FAIL: hold buffers over budget
check_hold_buffers.py report without the hold slack row               FAIL: nohold.csv has no slack hold
check_vt_mix.py       netlist of two SLVT and one RVT cell             FAIL: SLVT share over the limit
check_vt_mix.py       a netlist that does not exist                    FAIL: missing build/pnr/nothing.v
check_distances.py    one register moved 99 um from its pin            FAIL: ... wdata_in[33]: register ... 99.0 um away
check_floorplan.py    placement before the pin channels were fenced    FAIL: pin channel at x 177.8 holds 130 cells of other logic
check_floorplan.py    chains read without following repair buffers     FAIL: chain 15 does not reach scan_out[15]
check_macro_clocks    r16's final database                             1 of 20 macro clock pins off their clock: ...wclk from ...u_icg
merge_gds.py          r16's DEF without the SRAM allowance             merge_gds: 3 cells have no layout, such as ['fakeram_256x64', ...
===================== ================================================ ===================================================================

The last two rows come from r17. check_macro_clocks runs in the clock
and finish stages and stops the stage; merge_gds.py ended with status 1.

A missing file, an unreadable line or a missing row ends each check with
FAIL and status 1, never with a pass. The check_distances.py line comes
from its first limit of 40 um from every pin, since replaced by 30 um from
the nearest pin that a register drives.
