// ===========================================================================
// cfg_axil.sv  AXI4-Lite slave and core register file
// ===========================================================================

module cfg_axil #(
  parameter int THREADS = 8
) (
  input  logic                      cfg_clock,
  input  logic                      cfg_reset_n,
  input  logic                      core_clock,
  input  logic                      core_reset_n,
  input  logic                      scan_en,

  // AXI4-Lite
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [15:0]               s_axil_awaddr,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  output logic [1:0]                s_axil_bresp,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  input  logic [15:0]               s_axil_araddr,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,

  // thread control
  output logic [THREADS-1:0]        thread_enable,
  output logic [THREADS-1:0]        thread_start,
  output logic [THREADS-1:0][7:0]   thread_first,
  input  logic [THREADS-1:0]        thread_stop,

  // settings
  output logic [15:0]               requester_id,
  output logic [2:0]                max_payload_code,
  output logic [2:0]                max_read_code,
  output logic [15:0]               timeout_divider,
  output logic [2:0]                timeout_limit,
  output logic [31:0]               cycle_count,

  // descriptor memory port
  output logic                      port_request,
  output logic                      port_write,
  output logic [7:0]                port_index,
  input  logic                      port_accept,
  input  logic                      port_read_valid,
  input  logic [255:0]              fetch_data,
  output logic [255:0]              stage_data,

  // counters
  input  logic                      request_issued,
  input  logic [31:0]               cpl_beats,
  input  logic [31:0]               reads_done,
  input  logic [31:0]               event_count,
  input  logic [31:0]               event_drops,
  input  logic [8:0]                tags_busy
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Reset of the other domain
  // ---------------------------------------------------------------------------

  logic core_alive;
  logic cfg_alive;

  sync_bit u_sync_core_alive (
    .clk      (cfg_clock),
    .rst_n    (cfg_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_alive)
  );

  sync_bit u_sync_cfg_alive (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .data_in  (cfg_reset_n),
    .data_out (cfg_alive)
  );

  // ---------------------------------------------------------------------------
  // cfg_clk half: AXI4-Lite handshakes
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ACCEPT,
    BUS_WAIT,
    BUS_RESPOND
  } bus_state_t;

  bus_state_t  bus_state;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        access_request;
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        bus_open;
  logic        access_unlisted;
  logic        unlisted_q;
  logic        error_word_q;
  logic        error_read;

  // a new access waits until the core half has dropped its last answer
  assign bus_open = (bus_state == BUS_IDLE) && core_alive && !core_ack;

  // registers are word aligned, so the byte offset is not decoded
  logic unused_offset;

  assign unused_offset = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      bus_state      <= BUS_IDLE;
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      access_request <= 1'b0;
      access_write   <= 1'b0;
      access_word    <= '0;
      access_wdata   <= '0;
      access_wstrb   <= '0;
      bvalid_q       <= 1'b0;
      rvalid_q       <= 1'b0;
      resp_q         <= RESP_OKAY;
      rdata_q        <= '0;
    end else begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (bus_open && s_axil_awvalid && s_axil_wvalid) begin
            awready_q    <= 1'b1;
            wready_q     <= 1'b1;
            access_write <= 1'b1;
            access_word  <= s_axil_awaddr[15:2];
            access_wdata <= s_axil_wdata;
            access_wstrb <= s_axil_wstrb;
            bus_state    <= BUS_ACCEPT;
          end else if (bus_open && s_axil_arvalid) begin
            arready_q    <= 1'b1;
            access_write <= 1'b0;
            access_word  <= s_axil_araddr[15:2];
            access_wstrb <= 4'h0;
            bus_state    <= BUS_ACCEPT;
          end
        end
        BUS_ACCEPT: begin
          // the core half starts only after the handshake has completed
          access_request <= 1'b1;
          bus_state      <= BUS_WAIT;
        end
        BUS_WAIT: begin
          if (core_ack) begin
            access_request <= 1'b0;
            resp_q         <= unlisted_q ? RESP_SLVERR : RESP_OKAY;
            rdata_q        <= core_rdata | 32'(error_read);
            bvalid_q       <= access_write;
            rvalid_q       <= !access_write;
            bus_state      <= BUS_RESPOND;
          end else if (!core_alive) begin
            access_request <= 1'b0;
            resp_q         <= RESP_SLVERR;
            rdata_q        <= '0;
            bvalid_q       <= access_write;
            rvalid_q       <= !access_write;
            bus_state      <= BUS_RESPOND;
          end
        end
        default: begin
          if ((bvalid_q && s_axil_bready) || (rvalid_q && s_axil_rready)) begin
            bvalid_q  <= 1'b0;
            rvalid_q  <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // readys fall with the reset itself, not at the next edge
  assign s_axil_awready = awready_q && cfg_reset_n;
  assign s_axil_wready  = wready_q && cfg_reset_n;
  assign s_axil_arready = arready_q && cfg_reset_n;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = resp_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rresp   = resp_q;
  assign s_axil_rdata   = rdata_q;

  // ---------------------------------------------------------------------------
  // core_clk half: access decode
  // ---------------------------------------------------------------------------

  localparam logic [13:0] WORD_ID            = 14'h0000;
  localparam logic [13:0] WORD_THREADS       = 14'h0001;
  localparam logic [13:0] WORD_ENABLE        = 14'h0002;
  localparam logic [13:0] WORD_DONE          = 14'h0003;
  localparam logic [13:0] WORD_REQUESTER_ID  = 14'h0004;
  localparam logic [13:0] WORD_SIZES         = 14'h0005;
  localparam logic [13:0] WORD_TIMEOUT       = 14'h0006;
  localparam logic [13:0] WORD_EVENT_DROPS   = 14'h0007;
  localparam logic [13:0] WORD_REQ_COUNT     = 14'h0008;
  localparam logic [13:0] WORD_CPL_BEATS     = 14'h0009;
  localparam logic [13:0] WORD_READS_DONE    = 14'h000A;
  localparam logic [13:0] WORD_EVENT_COUNT   = 14'h000B;
  localparam logic [13:0] WORD_TAGS_BUSY     = 14'h000C;
  localparam logic [13:0] WORD_CYCLES        = 14'h000D;
  localparam logic [13:0] WORD_ERROR_STATUS  = 14'h000E;
  localparam logic [13:0] WORD_DESC_INDEX    = 14'h0040;
  localparam logic [13:0] WORD_DESC_COMMIT   = 14'h0050;
  localparam logic [31:0] ID_VALUE           = 32'h52455131;

  logic                    op_start;
  logic                    op_active;
  logic                    op_register_read;
  logic [13:0]             op_word;
  logic                    op_port_read;
  logic [2:0]              op_dword;
  logic                    hit_thread_first;
  logic                    hit_stage;
  logic                    hit_memory;
  logic                    hit_register;
  logic                    unmapped_q;
  logic                    read_first;
  logic                    read_stage;
  logic [3:0]              thread_select;
  logic [2:0]              stage_select;
  logic                    write_now;
  logic [31:0]             read_value;
  logic [7:0]              first_value;

  logic [THREADS-1:0]      enable_q;
  logic [THREADS-1:0]      enable_next;
  logic [THREADS-1:0]      done_q;
  logic [15:0]             requester_id_q;
  logic [2:0]              payload_code_q;
  logic [2:0]              read_code_q;
  logic [15:0]             divider_q;
  logic [2:0]              limit_q;
  logic [7:0]              desc_index_q;
  logic [THREADS-1:0][7:0] first_q;
  logic [31:0]             cycles_q;
  logic [31:0]             requests_q;
  logic [7:0][31:0]        stage_q;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  function automatic logic [2:0] clamp_code(input logic [2:0] code);
    clamp_code = (code > 3'd5) ? 3'd5 : code;
  endfunction

  assign op_start         = access_request && !core_ack && !op_active && cfg_alive;
  assign hit_thread_first = (access_word[13:4] == 10'h001) && (access_word[3:0] < 4'(THREADS));
  assign hit_stage        = (access_word[13:3] == 11'h009);
  assign hit_memory       = (access_word[13:11] == 3'b001);
  assign hit_register     = (access_word[13:4] == 10'h000) && (access_word[3:0] <= WORD_ERROR_STATUS[3:0]);
  assign thread_select    = access_word[3:0];
  assign stage_select     = access_word[2:0];
  assign read_first       = (op_word[13:4] == 10'h001) && (op_word[3:0] < 4'(THREADS));
  assign read_stage       = (op_word[13:3] == 11'h009);
  assign write_now        = op_start && access_write;

  // the bus half answers from the same decode when the core half acks
  assign access_unlisted  = !(hit_register || hit_thread_first || hit_stage || hit_memory
                              || access_word == WORD_DESC_INDEX || access_word == WORD_DESC_COMMIT);

  // The decode is registered a cfg cycle after the address is taken, with
  // access_request, so it is ready at the core half's start and holds to the
  // answer. ERROR_STATUS reads as zero in the core half and is merged into
  // the answer, so the core half's read multiplexer stays as it was.
  always_ff @(posedge cfg_clock) begin
    unlisted_q   <= access_unlisted;
    error_word_q <= access_word == WORD_ERROR_STATUS;
  end

  assign error_read       = error_word_q && unmapped_q;

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    first_value = first_q[0];
    for (int t = 1; t < THREADS; t++) begin
      if (op_word[3:0] == 4'(t)) begin
        first_value = first_q[t];
      end
    end
  end

  // decoded from a copy of the address taken at the start, a cycle early
  always_comb begin
    read_value = 32'h0;
    case (op_word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_THREADS:      read_value = 32'(THREADS);
      WORD_ENABLE:       read_value = 32'(enable_q);
      WORD_DONE:         read_value = 32'(done_q);
      WORD_REQUESTER_ID: read_value = {16'h0, requester_id_q};
      WORD_SIZES:        read_value = {25'h0, read_code_q, 1'b0, payload_code_q};
      WORD_TIMEOUT:      read_value = {13'h0, limit_q, divider_q};
      WORD_EVENT_DROPS:  read_value = event_drops;
      WORD_REQ_COUNT:    read_value = requests_q;
      WORD_CPL_BEATS:    read_value = cpl_beats;
      WORD_READS_DONE:   read_value = reads_done;
      WORD_EVENT_COUNT:  read_value = event_count;
      WORD_TAGS_BUSY:    read_value = {23'h0, tags_busy};
      WORD_CYCLES:       read_value = cycles_q;
      WORD_DESC_INDEX:   read_value = {24'h0, desc_index_q};
      default: begin
        if (read_first) begin
          read_value = {24'h0, first_value};
        end else if (read_stage) begin
          read_value = stage_q[op_word[2:0]];
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access sequencing and answer
  // ---------------------------------------------------------------------------

  // Register writes answer in the cycle after they start, reads a cycle
  // later. A commit answers
  // once the memory port has taken it, a memory read once its data is back.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      op_active        <= 1'b0;
      op_register_read <= 1'b0;
      op_word          <= '0;
      op_port_read     <= 1'b0;
      op_dword         <= '0;
      port_request <= 1'b0;
      port_write   <= 1'b0;
      port_index   <= '0;
      core_ack     <= 1'b0;
      core_rdata   <= '0;
    end else if (!cfg_alive) begin
      op_active        <= 1'b0;
      op_register_read <= 1'b0;
      op_port_read     <= 1'b0;
      port_request <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      if (core_ack && !access_request) begin
        core_ack <= 1'b0;
      end
      if (op_start) begin
        if (access_write && access_word == WORD_DESC_COMMIT) begin
          op_active    <= 1'b1;
          port_request <= 1'b1;
          port_write   <= 1'b1;
          port_index   <= desc_index_q;
        end else if (!access_write && hit_memory) begin
          op_active    <= 1'b1;
          op_port_read <= 1'b1;
          op_dword     <= access_word[2:0];
          port_request <= 1'b1;
          port_write   <= 1'b0;
          port_index   <= access_word[10:3];
        end else if (access_write) begin
          core_ack   <= 1'b1;
          core_rdata <= 32'h0;
        end else begin
          op_active        <= 1'b1;
          op_register_read <= 1'b1;
          op_word          <= access_word;
        end
      end
      if (op_register_read) begin
        op_register_read <= 1'b0;
        op_active        <= 1'b0;
        core_ack         <= 1'b1;
        core_rdata       <= read_value;
      end
      if (port_request && port_write && port_accept) begin
        port_request <= 1'b0;
        op_active    <= 1'b0;
        core_ack     <= 1'b1;
        core_rdata   <= 32'h0;
      end
      if (port_request && !port_write && port_accept) begin
        port_request <= 1'b0;
      end
      if (op_port_read && port_read_valid) begin
        op_port_read <= 1'b0;
        op_active    <= 1'b0;
        core_ack     <= 1'b1;
        core_rdata   <= fetch_data[32*op_dword +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error status
  // ---------------------------------------------------------------------------

  // Set at the core half's start of an unlisted access, so a configuration
  // reset that drops the answer still leaves the flag set.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      unmapped_q <= 1'b0;
    end else if (op_start && unlisted_q) begin
      unmapped_q <= 1'b1;
    end else if (write_now && error_word_q && access_wstrb[0] && access_wdata[0]) begin
      unmapped_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Thread enable, start and done
  // ---------------------------------------------------------------------------

  // A thread's own stop clears its enable bit even against a software write
  // of one in the same cycle, since that write finds the bit already set.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      enable_next[t] = enable_q[t];
      if (write_now && access_word == WORD_ENABLE && access_wstrb[t / 8]) begin
        enable_next[t] = access_wdata[t];
      end
      if (thread_stop[t]) begin
        enable_next[t] = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      enable_q     <= '0;
      thread_start <= '0;
      done_q       <= '0;
    end else begin
      enable_q     <= enable_next;
      thread_start <= enable_next & ~enable_q;
      for (int t = 0; t < THREADS; t++) begin
        if (thread_stop[t]) begin
          done_q[t] <= 1'b1;
        end else if (write_now && access_word == WORD_DONE && access_wstrb[t / 8] && access_wdata[t]) begin
          done_q[t] <= 1'b0;
        end
      end
    end
  end

  assign thread_enable = enable_q;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic [15:0] requester_id_merged;
  logic [15:0] divider_merged;

  assign requester_id_merged = {access_wstrb[1] ? access_wdata[15:8] : requester_id_q[15:8],
                                access_wstrb[0] ? access_wdata[7:0] : requester_id_q[7:0]};
  assign divider_merged      = {access_wstrb[1] ? access_wdata[15:8] : divider_q[15:8],
                                access_wstrb[0] ? access_wdata[7:0] : divider_q[7:0]};

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      requester_id_q <= '0;
      payload_code_q <= 3'd0;
      read_code_q    <= 3'd2;
      divider_q      <= 16'h0FFF;
      limit_q        <= 3'd7;
      desc_index_q   <= '0;
      first_q        <= '0;
    end else if (write_now) begin
      case (access_word)
        WORD_REQUESTER_ID: begin
          requester_id_q <= requester_id_merged;
        end
        WORD_SIZES: begin
          if (access_wstrb[0]) begin
            payload_code_q <= clamp_code(access_wdata[2:0]);
            read_code_q    <= clamp_code(access_wdata[6:4]);
          end
        end
        WORD_TIMEOUT: begin
          divider_q <= divider_merged;
          if (access_wstrb[2]) begin
            limit_q <= access_wdata[18:16];
          end
        end
        WORD_DESC_INDEX: begin
          if (access_wstrb[0]) begin
            desc_index_q <= access_wdata[7:0];
          end
        end
        default: begin
          if (hit_thread_first && access_wstrb[0]) begin
            first_q[thread_select] <= access_wdata[7:0];
          end
        end
      endcase
    end
  end

  assign requester_id     = requester_id_q;
  assign max_payload_code = payload_code_q;
  assign max_read_code    = read_code_q;
  assign timeout_divider  = divider_q;
  assign timeout_limit    = (limit_q == 3'd0) ? 3'd1 : limit_q;
  assign thread_first     = first_q;

  // ---------------------------------------------------------------------------
  // Descriptor staging register
  // ---------------------------------------------------------------------------

  // Each dword has its own clock gate, opened by a write to it and during
  // reset, so the 256 flops need no hold multiplexer.
  for (genvar d = 0; d < 8; d++) begin : g_stage
    logic stage_clock;
    logic stage_enable;

    assign stage_enable = (write_now && hit_stage && stage_select == 3'(d)) || !core_reset_n;

    clock_gate u_stage_gate (
      .clk       (core_clock),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    logic [31:0] stage_word;

    always_ff @(posedge stage_clock) begin
      if (!core_reset_n) begin
        stage_word <= '0;
      end else begin
        stage_word <= merge_bytes(stage_word, access_wdata, access_wstrb);
      end
    end

    assign stage_q[d] = stage_word;
  end

  assign stage_data = stage_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      cycles_q   <= '0;
      requests_q <= '0;
    end else begin
      cycles_q <= cycles_q + 32'd1;
      if (request_issued) begin
        requests_q <= requests_q + 32'd1;
      end
    end
  end

  assign cycle_count = cycles_q;

endmodule
