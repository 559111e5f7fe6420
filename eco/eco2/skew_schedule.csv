# ===========================================================================
# skew_schedule.csv  Scheduled SRAM clock offsets of ECO 2
# ===========================================================================
# Offsets in ps from the mean insertion delay of the unscheduled core_clk
# registers, negative for early. The SS offsets are release 1.0's. Behind
# ECO 2's clock gates the FF column is derived again from the gated paths,
# not from where the pins landed: scripts/derive_ff_offsets.py scales each
# path's SS cell, gate and wire delays (scripts/clock_paths.tcl on layout
# e2) by their FF to SS ratios, 0.60, 0.47 and 1.0, and carries each
# group's shift to its scheduled SS offset. The gate scales less than the
# tree's cells, so the read groups come out about 10 ps earlier at FF than
# release 1.0's column, and the write groups a few ps early.
group,macro,instances,pin,offset_ss_ps,offset_ff_ps,reason
descriptor_read,fakeram_256x64,*desc_ram*,clk,-60,-48,the descriptor read crosses both descriptor pairs to the fetch read register in the cycle of its address
tag_table_read,fakeregfile_128x64,*tag_table_ram*,rclk,-60,-46,the S0 tag from the completion port registers is sampled at edge 1 and its entry is registered at edge 2 in the checker
tag_table_write,fakeregfile_128x64,*tag_table_ram*,wclk,0,-5,written from registers beside the pins at allocation; nominal keeps their hold and setup even
tag_state_read,fakeregfile_128x64,*tag_state_ram*,rclk,-60,-46,the running-state read of the S0 tag is registered at edge 2 with the static entry
tag_state_write,fakeregfile_128x64,*tag_state_ram*,wclk,0,-2,nominal write at edge 4 after the read so that a read at the edge of a write returns the old word
event_fifo_write,fakeregfile_64x64,*event_fifo_ram*,wclk,0,-4,written from registers beside the pins; the read side is on trc_clk and not scheduled
