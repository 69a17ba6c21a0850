// ===========================================================================
// axi_regs.sv : AXI4-Lite slave, register file and core bridge
// ===========================================================================

module axi_regs #(
  parameter int TAPS = 16
) (
  // AXI4-Lite
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Core clock
  input  logic         clk,
  input  logic         rst_n,

  // CTRL fields
  output logic         run,
  output logic         kf_enable,
  output logic [1:0]   adj_ch,
  output logic         adj_host,
  output logic [3:0]   adj_slot,
  output logic [3:0]   int_period,

  // Frame timing
  output logic         host_adj_write,
  output logic [1:0]   host_adj,
  output logic         phase_write,
  output logic [15:0]  phase_value,
  input  logic         aligned,
  input  logic [15:0]  frame_count,
  input  logic         adc_run,
  input  logic         adc_restart,

  // Slot table
  output logic         tbl_write,
  output logic [3:0]   tbl_slot,
  output logic [1:0]   tbl_reg,
  output logic [31:0]  tbl_wdata,
  input  logic [31:0]  tbl_rdata,

  // Record merge counters
  output logic         lost_write,
  output logic [15:0]  lost_wdata,
  input  logic [15:0]  lost_records,
  input  logic [15:0]  lost_meas,

  // Channel configuration ports
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,

  // Kalman engine
  output logic         host_req,
  output logic         host_write,
  output logic         host_cov,
  output logic [10:0]  host_index,
  output logic [31:0]  host_wdata,
  input  logic         host_ack,
  input  logic [31:0]  host_rdata,
  output logic         kf_commit,
  output logic [2:0]   kf_status_clear,
  input  logic         kf_busy,
  input  logic         kf_copy_sel,
  input  logic         kf_commit_pending,
  input  logic [15:0]  kf_update_count,
  input  logic         kf_clamp_s,
  input  logic         kf_clamp_floor,
  input  logic         kf_rebase_seen,
  input  logic [15:0]  kf_max_cycles,
  input  logic [15:0]  kf_host_wait_max
);

  // Request fields (axi_clk, sampled by the core side)
  logic        request_toggle;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_strb_ok;

  // Response fields (clk, sampled by the AXI side)
  logic        done_toggle;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;

  // ===========================================================================
  // AXI side (axi_clk)
  // ===========================================================================

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_AR,
    AXI_AW,
    AXI_W,
    AXI_DISPATCH,
    AXI_WAIT,
    AXI_CAPTURE,
    AXI_RESPOND
  } axi_state_t;

  axi_state_t axi_state;
  axi_state_t axi_state_next;
  logic [2:0] start_shift;
  logic       axi_running;
  logic       core_up;
  logic       w_held;
  logic       w_held_next;
  logic       w_stale;
  logic       abort;
  logic       ar_take;
  logic       aw_take;
  logic       w_take;
  logic       accept_ok;
  logic       dispatch_error;

  lib_sync2 u_sync_core_ready (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  // The core side attaches within four clk cycles of axi_running rising, and
  // the first request toggles six clk cycles after it at the earliest.
  assign axi_running    = start_shift[2];
  assign accept_ok      = axi_running & core_up;
  assign ar_take        = s_axi_arvalid & s_axi_arready;
  assign aw_take        = s_axi_awvalid & s_axi_awready;
  assign w_take         = s_axi_wvalid & s_axi_wready;
  assign dispatch_error = abort | (request_write & w_stale);

  always_comb begin
    axi_state_next = axi_state;
    w_held_next    = w_held | w_take;
    case (axi_state)
      AXI_IDLE: begin
        if (accept_ok && s_axi_arvalid) begin
          axi_state_next = AXI_AR;
        end else if (accept_ok && s_axi_awvalid) begin
          axi_state_next = AXI_AW;
        end
      end
      AXI_AR: begin
        if (ar_take) begin
          axi_state_next = AXI_DISPATCH;
        end
      end
      AXI_AW: begin
        if (aw_take && w_held_next) begin
          axi_state_next = AXI_DISPATCH;
        end else if (aw_take) begin
          axi_state_next = AXI_W;
        end
      end
      AXI_W: begin
        if (w_take) begin
          axi_state_next = AXI_DISPATCH;
        end
      end
      AXI_DISPATCH: begin
        if (dispatch_error) begin
          axi_state_next = AXI_CAPTURE;
        end else begin
          axi_state_next = AXI_WAIT;
        end
        if (request_write) begin
          w_held_next = 1'b0;
        end
      end
      AXI_WAIT: begin
        if (abort || (done_toggle == request_toggle)) begin
          axi_state_next = AXI_CAPTURE;
        end
      end
      AXI_CAPTURE: begin
        axi_state_next = AXI_RESPOND;
      end
      AXI_RESPOND: begin
        if ((s_axi_rvalid && s_axi_rready) || (s_axi_bvalid && s_axi_bready)) begin
          axi_state_next = AXI_IDLE;
        end
      end
      default: begin
        axi_state_next = AXI_IDLE;
      end
    endcase
  end

  // Handshake and response
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_state     <= AXI_IDLE;
      start_shift   <= 3'd0;
      w_held        <= 1'b0;
      w_stale       <= 1'b0;
      abort         <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= 2'b00;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= 2'b00;
      s_axi_rdata   <= 32'd0;
    end else begin
      axi_state <= axi_state_next;
      w_held    <= w_held_next;

      // Restart after the AXI reset
      start_shift <= {start_shift[1:0], 1'b1};

      // A transfer accepted before a core reset ends with SLVERR. The dispatch
      // of a stale write clears w_stale with w_held, so abort keeps the error
      // for the response.
      if (axi_state_next == AXI_IDLE) begin
        abort <= 1'b0;
      end else if (!core_up && (axi_state != AXI_IDLE)) begin
        abort <= 1'b1;
      end else if ((axi_state == AXI_DISPATCH) && dispatch_error) begin
        abort <= 1'b1;
      end
      if (!w_held_next) begin
        w_stale <= 1'b0;
      end else if (!core_up) begin
        w_stale <= 1'b1;
      end

      // Ready outputs, one transfer at a time
      s_axi_arready <= (axi_state_next == AXI_AR) & ~ar_take;
      s_axi_awready <= (axi_state_next == AXI_AW) & ~aw_take;
      s_axi_wready  <= accept_ok & ~w_held_next &
                       ((axi_state_next == AXI_IDLE) | (axi_state_next == AXI_AW) | (axi_state_next == AXI_W));

      if (axi_state == AXI_CAPTURE) begin
        if (request_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= (dispatch_error | response_error) ? 2'b10 : 2'b00;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= (dispatch_error | response_error) ? 2'b10 : 2'b00;
          s_axi_rdata  <= dispatch_error ? 32'd0 : response_rdata;
        end
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // The request fields have no asynchronous reset because the core samples
  // them. They are cleared two edges after the AXI reset ends, when the core
  // side has seen axi_running low and stopped looking at them.
  always_ff @(posedge axi_clk) begin
    if (start_shift[1:0] == 2'b01) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_addr    <= 14'd0;
      request_wdata   <= 32'd0;
      request_strb_ok <= 1'b0;
    end else begin
      if (ar_take) begin
        request_write <= 1'b0;
        request_addr  <= s_axi_araddr[15:2];
      end else if (aw_take) begin
        request_write <= 1'b1;
        request_addr  <= s_axi_awaddr[15:2];
      end
      if (w_take) begin
        request_wdata   <= s_axi_wdata;
        request_strb_ok <= (s_axi_wstrb == 4'b1111);
      end
      if ((axi_state == AXI_DISPATCH) && !dispatch_error) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // ===========================================================================
  // Core side (clk)
  // ===========================================================================

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_ACCESS,
    CORE_CHANNEL,
    CORE_KALMAN,
    CORE_RESPOND
  } core_state_t;

  core_state_t core_state;
  logic        axi_running_sync;
  logic        core_live;
  logic        attached;
  logic [1:0]  ready_count;
  logic        core_toggle;
  logic        core_write;
  logic [15:2] core_addr;
  logic [31:0] core_wdata;
  logic        core_strb_ok;
  logic        sel_global;
  logic        sel_table;
  logic        sel_channel;
  logic        sel_kalman;
  logic        core_error;
  logic [1:0]  core_channel;
  logic [5:0]  reg_index;
  logic        in_global;
  logic        in_table;
  logic        in_channel;
  logic        in_state;
  logic        in_cov;
  logic [15:0] adc_restarts;
  logic [31:0] global_rdata;

  lib_sync2 u_sync_axi_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (axi_running),
    .q     (axi_running_sync)
  );

  // Address map
  assign in_global  = (core_addr[15:8] == 8'h00);
  assign in_table   = (core_addr[15:8] == 8'h01) & (core_addr[7:6] != 2'b11);
  assign in_channel = (core_addr[15:10] == 6'b000001);
  assign in_state   = (core_addr[15:11] == 5'b00010);
  assign in_cov     = (core_addr[15:13] == 3'b001) & (core_addr[12:2] < 11'd1596);
  assign reg_index  = core_addr[7:2];

  // Global register read, registered like the table's read word
  logic [31:0] global_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_word <= 32'd0;
    end else begin
      global_word <= global_rdata;
    end
  end

  always_comb begin
    case (reg_index)
      6'd0:    global_rdata = {16'hBB01, 8'h03, 8'(TAPS)};
      6'd1:    global_rdata = {16'd0, int_period, adj_slot, 1'b0, adj_host, adj_ch, 2'd0, kf_enable, run};
      6'd2:    global_rdata = {28'd0, kf_clamp_s | kf_clamp_floor, adc_run, kf_busy, aligned};
      6'd5:    global_rdata = {16'd0, frame_count};
      6'd6:    global_rdata = {16'd0, lost_records};
      6'd7:    global_rdata = {16'd0, adc_restarts};
      6'd8:    global_rdata = {13'd0, kf_rebase_seen, kf_clamp_floor, kf_clamp_s, kf_update_count};
      6'd9:    global_rdata = {30'd0, kf_commit_pending, kf_copy_sel};
      6'd10:   global_rdata = {16'd0, kf_max_cycles};
      6'd11:   global_rdata = {16'd0, lost_meas};
      6'd12:   global_rdata = {16'd0, kf_host_wait_max};
      default: global_rdata = 32'd0;
    endcase
  end

  // Attach to the AXI side. core_ready stays low for at least four clk cycles
  // after any core reset, so that the AXI side's synchronizer never misses one.
  // It is also low while a request begun before an AXI reset is still in
  // progress, because the detached core answers new requests unexecuted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live   <= 1'b0;
      attached    <= 1'b0;
      ready_count <= 2'd0;
      core_ready  <= 1'b0;
    end else begin
      core_live <= 1'b1;
      attached  <= axi_running_sync & (attached | (core_state == CORE_IDLE));
      if (ready_count != 2'd2) begin
        ready_count <= ready_count + 2'd1;
      end
      core_ready <= (ready_count == 2'd2) & (attached | (core_state == CORE_IDLE));
    end
  end

  // Transfer sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state      <= CORE_IDLE;
      core_toggle     <= 1'b0;
      core_write      <= 1'b0;
      core_addr       <= 14'd0;
      core_wdata      <= 32'd0;
      core_strb_ok    <= 1'b0;
      sel_global      <= 1'b0;
      sel_table       <= 1'b0;
      sel_channel     <= 1'b0;
      sel_kalman      <= 1'b0;
      core_error      <= 1'b0;
      core_channel    <= 2'd0;
      run             <= 1'b0;
      kf_enable       <= 1'b0;
      adj_ch          <= 2'd0;
      adj_host        <= 1'b0;
      adj_slot        <= 4'd0;
      int_period      <= 4'd0;
      host_adj_write  <= 1'b0;
      phase_write     <= 1'b0;
      tbl_write       <= 1'b0;
      lost_write      <= 1'b0;
      cfg_valid       <= 4'd0;
      host_req        <= 1'b0;
      host_cov        <= 1'b0;
      kf_commit       <= 1'b0;
      kf_status_clear <= 3'd0;
      adc_restarts    <= 16'd0;
    end else begin
      host_adj_write  <= 1'b0;
      phase_write     <= 1'b0;
      tbl_write       <= 1'b0;
      lost_write      <= 1'b0;
      cfg_valid       <= 4'd0;
      kf_commit       <= 1'b0;
      kf_status_clear <= 3'd0;

      if (adc_restart && (adc_restarts != 16'hFFFF)) begin
        adc_restarts <= adc_restarts + 16'd1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (attached && (request_toggle != done_toggle)) begin
            core_toggle  <= request_toggle;
            core_write   <= request_write;
            core_addr    <= request_addr;
            core_wdata   <= request_wdata;
            core_strb_ok <= request_strb_ok;
            core_state   <= CORE_DECODE;
          end else if (!attached) begin
            core_write   <= 1'b0;
            core_addr    <= 14'd0;
            core_wdata   <= 32'd0;
            core_strb_ok <= 1'b0;
          end
        end

        CORE_DECODE: begin
          sel_global   <= in_global;
          sel_table    <= in_table;
          sel_channel  <= in_channel;
          sel_kalman   <= in_state | in_cov;
          host_cov     <= in_cov;
          core_channel <= core_addr[9:8];
          core_error   <= ~(in_global | in_table | in_channel | in_state | in_cov) | (core_write & ~core_strb_ok);
          core_state   <= CORE_ACCESS;
        end

        CORE_ACCESS: begin
          core_state <= CORE_RESPOND;
          if (!core_error) begin
            if (sel_global && core_write) begin
              case (reg_index)
                6'd1: begin
                  run        <= core_wdata[0];
                  kf_enable  <= core_wdata[1];
                  adj_ch     <= core_wdata[5:4];
                  adj_host   <= core_wdata[6];
                  adj_slot   <= core_wdata[11:8];
                  int_period <= core_wdata[15:12];
                end
                6'd3:    host_adj_write <= 1'b1;
                6'd4:    phase_write    <= 1'b1;
                6'd6:    lost_write     <= 1'b1;
                6'd7:    adc_restarts   <= core_wdata[15:0];
                6'd9:    kf_commit      <= core_wdata[0];
                default: ;
              endcase
            end else if (sel_global) begin
              // Only the flags that the read returns are cleared, so a flag
              // set after the read word was taken stays for the next read.
              kf_status_clear <= (reg_index == 6'd8) ? global_word[18:16] : 3'd0;
            end else if (sel_table) begin
              tbl_write <= core_write;
            end else if (sel_channel) begin
              cfg_valid[core_channel] <= 1'b1;
              if (!core_write) begin
                core_state <= CORE_CHANNEL;
              end
            end else if (sel_kalman) begin
              host_req   <= 1'b1;
              core_state <= CORE_KALMAN;
            end
          end
        end

        CORE_CHANNEL: begin
          if (cfg_rvalid[core_channel]) begin
            core_state <= CORE_RESPOND;
          end
        end

        // A detached core withdraws its request only while the engine runs
        // an operation, because the engine cannot have begun the access then.
        CORE_KALMAN: begin
          if (host_ack) begin
            host_req   <= 1'b0;
            core_state <= CORE_RESPOND;
          end else if (!attached && kf_busy) begin
            host_req   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        CORE_RESPOND: begin
          core_state <= CORE_IDLE;
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Response fields. The AXI side reads response_error and response_rdata one
  // cycle after it sees done_toggle change, so they may load earlier. They
  // hold during a core reset, and the AXI side ends an outstanding transfer
  // itself once it has seen the reset. While detached they follow the request
  // toggle, so that a request issued before a reset is never executed later.
  always_ff @(posedge clk) begin
    if (!core_live) begin
      done_toggle    <= done_toggle;
      response_error <= response_error;
      response_rdata <= response_rdata;
    end else if (!attached) begin
      done_toggle    <= request_toggle;
      response_error <= 1'b1;
      response_rdata <= 32'd0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_toggle != done_toggle) begin
            response_error <= 1'b0;
            response_rdata <= 32'd0;
          end
        end
        CORE_ACCESS: begin
          response_error <= core_error;
          if (!core_error && !core_write) begin
            if (sel_global) begin
              response_rdata <= global_word;
            end else if (sel_table) begin
              response_rdata <= tbl_rdata;
            end
          end
        end
        CORE_CHANNEL: begin
          response_rdata <= cfg_rdata[32*core_channel +: 32];
        end
        CORE_KALMAN: begin
          if (host_ack && !core_write) begin
            response_rdata <= host_rdata;
          end
        end
        CORE_RESPOND: begin
          done_toggle <= core_toggle;
        end
        default: ;
      endcase
    end
  end

  // Shared access fields
  assign host_adj    = core_wdata[1:0];
  assign phase_value = core_wdata[15:0];
  assign tbl_slot    = core_addr[7:4];
  assign tbl_reg     = core_addr[3:2];
  assign tbl_wdata   = core_wdata;
  assign lost_wdata  = core_wdata[15:0];
  assign cfg_write   = core_write;
  assign cfg_addr    = {core_addr[7:2], 2'b00};
  assign cfg_wdata   = core_wdata;
  assign host_write  = core_write;
  assign host_index  = host_cov ? core_addr[12:2] : {2'b00, core_addr[10:2]};
  assign host_wdata  = core_wdata;

endmodule
