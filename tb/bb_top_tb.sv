// ===========================================================================
// bb_top_tb.sv : self-checking testbench of bb_top
// ===========================================================================

`timescale 1ns / 1ps

module bb_top_tb;

  import fp32_model_pkg::*;
  import kf_model_pkg::*;
  import top_check_pkg::*;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_FRAME_ADJ    = 16'h000C;
  localparam logic [15:0] REG_FRAME_PHASE  = 16'h0010;
  localparam logic [15:0] REG_FRAME_COUNT  = 16'h0014;
  localparam logic [15:0] REG_LOST_RECORDS = 16'h0018;
  localparam logic [15:0] REG_ADC_RESTARTS = 16'h001C;
  localparam logic [15:0] REG_KF_STATUS    = 16'h0020;
  localparam logic [15:0] REG_KF_COMMIT    = 16'h0024;
  localparam logic [15:0] REG_KF_MAXCYC    = 16'h0028;
  localparam logic [15:0] REG_KF_LOSTMEAS  = 16'h002C;
  localparam logic [15:0] REG_KF_HOSTWAIT  = 16'h0030;

  localparam logic [15:0] SLOT_BASE = 16'h0100;
  localparam logic [15:0] CH_BASE   = 16'h0400;
  localparam logic [15:0] KF_STATE  = 16'h1000;
  localparam logic [15:0] KF_COV    = 16'h2000;

  localparam logic [7:0] CH_CTRL     = 8'h00;
  localparam logic [7:0] CH_LOCKMIN  = 8'h04;
  localparam logic [7:0] CH_TARGET   = 8'h08;
  localparam logic [7:0] CH_MISSED   = 8'h0C;
  localparam logic [7:0] CH_LOST     = 8'h10;
  localparam logic [7:0] CH_ABORTS   = 8'h14;
  localparam logic [7:0] SEED0_LO    = 8'h20;
  localparam logic [7:0] SEED_COMMIT = 8'h38;
  localparam logic [7:0] STATE_ADDR  = 8'h40;
  localparam logic [7:0] STATE_LO    = 8'h44;
  localparam logic [7:0] STATE_HI    = 8'h48;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int FRAME_SAMPLES = 40920;
  localparam int SLOT_SAMPLES  = 3410;

  // =========================================================================
  // Run options
  // =========================================================================

  string test_name;
  real   clk_period;
  real   adc_period;
  int    seed;
  bit    verbose;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.519;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    adc_period = 24.437;
  end

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk;
  logic axi_clk;
  logic adc_clk;
  event axi_pre_edge;

  // axi_clk is derived in the same process so both edges fall in one step.
  // AXI handshakes are sampled at the clk falling edge before each axi_clk
  // rising edge, when inputs driven on either clk phase have settled.
  initial begin : core_clocks
    int high_ps;
    int low_ps;
    clk     = 1'b0;
    axi_clk = 1'b0;
    #0.001;
    high_ps = int'(clk_period * 500.0);
    low_ps  = int'(clk_period * 1000.0) - high_ps;
    forever begin
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps / 1000.0);
      clk = 1'b0;
      if (!axi_clk) -> axi_pre_edge;
      #(low_ps / 1000.0);
    end
  end

  // Asynchronous sample clock with its own start offset
  initial begin : sample_clock
    adc_clk = 1'b0;
    #3.317;
    forever begin
      adc_clk = 1'b1;
      #12.218;
      adc_clk = 1'b0;
      #12.219;
    end
  end

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        rst_n;
  logic        axi_rst_n;
  logic        adc_rst_n;
  logic [3:0]  ant_i [4];
  logic [3:0]  ant_q [4];
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_mode;
  logic        scan_en;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  bb_top dut (
    .adc_clk       (adc_clk),
    .ant2_i        (ant_i[2]),
    .ant2_q        (ant_q[2]),
    .ant0_i        (ant_i[0]),
    .ant0_q        (ant_q[0]),
    .ant3_i        (ant_i[3]),
    .ant3_q        (ant_q[3]),
    .ant1_i        (ant_i[1]),
    .ant1_q        (ant_q[1]),
    .axi_clk       (axi_clk),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .adc_rst_n     (adc_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Error reporting
  // =========================================================================

  int error_count = 0;
  bit finished    = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("[%0t] ERROR %s", $time, message);
    if (error_count == 40) $display("[%0t] further errors not printed", $time);
  endfunction

  int model_compares = 0;
  int chain_checks   = 0;

  task automatic finish_run();
    finished = 1;
    if (kf_modeled && model_compares == 0) fail("no filter value was compared with the model");
    if (corr_enable && meas_records[0] > 0 && corr_checked == 0) fail("no window was compared with the samples");
    $display("checked: %0d filter values against the model, %0d loop results, %0d windows of samples (%0d without a known code rate)",
             model_compares, chain_checks, corr_checked, corr_skipped);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog in core cycles
  longint watchdog_cycles = 900_000;
  longint cycle_count     = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cycle_count > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog expired in run %s", test_name));
      finish_run();
    end
  end

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // =========================================================================
  // Resets and static inputs
  // =========================================================================

  bit axi_up = 0;

  initial begin
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  task automatic core_reset_assert();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_assert();
    axi_rst_n = 1'b0;
    axi_up    = 0;
  endtask

  task automatic axi_reset_release();
    axi_rst_n = 1'b1;
    axi_up    = 1;
  endtask

  // Scan outputs stay 0 in function mode once reset has acted
  bit reset_done = 0;

  always @(negedge clk) begin
    if (reset_done && scan_out !== '0) fail($sformatf("scan_out = %h in function mode", scan_out));
  end

  // =========================================================================
  // Sample generation
  // =========================================================================

  localparam real TWO_PI = 6.283185307179586;

  top_random   noise_source;
  longint      sample_count   = 0;
  longint      frame_origin   = 0;
  longint      origin_of_frame [int];  // origin in force from each frame on
  bit          signal_on      = 0;
  real         signal_amp     = 3.0;
  real         drift_per_frame = 0.0;
  bit          code_table [16][1023];
  bit          code_ready [16];
  real         doppler      [4][12];
  real         phase_offset [4][12];

  // Shadow slot table as written, and the table that the frames use
  typedef struct {
    bit         enable;
    int         tx;
    logic [9:0] code;
    int         corr_start;
    int         corr_length;
    int         blank_start;
    int         blank_length;
  } slot_cfg_t;

  slot_cfg_t slot_shadow [12];
  slot_cfg_t table_old   [12];
  slot_cfg_t table_new   [12];
  int        table_switch_frame = 0;

  function automatic slot_cfg_t slot_of_frame(int frame, int slot);
    return (frame >= table_switch_frame) ? table_new[slot] : table_old[slot];
  endfunction

  function automatic void prepare_code(int index, logic [9:0] code_sel);
    bit chips [1023];
    code_chips(code_sel, chips);
    foreach (chips[n]) code_table[index][n] = chips[n];
    code_ready[index] = 1;
  endfunction

  int         prompt_delay = 12;
  logic [3:0] next_i [4];
  logic [3:0] next_q [4];

  always @(posedge adc_clk) begin
    longint offset;
    int     frame;
    int     in_frame;
    int     slot;
    int     position;
    real    value_i [4];
    real    value_q [4];
    slot_cfg_t cfg;

    sample_count <= sample_count + 1;
    offset   = sample_count - frame_origin;
    frame    = (offset >= 0) ? int'(offset / FRAME_SAMPLES) : -1;
    in_frame = (offset >= 0) ? int'(offset % FRAME_SAMPLES) : 0;
    slot     = in_frame / SLOT_SAMPLES;
    if (slot > 11) slot = 11;
    position = in_frame - slot * SLOT_SAMPLES
             - int'(drift_per_frame * real'(frame > 0 ? frame : 0));

    for (int a = 0; a < 4; a++) begin
      value_i[a] = 0.0;
      value_q[a] = 0.0;
    end

    cfg = slot_of_frame(frame, slot);
    if (signal_on && frame >= 0 && cfg.enable && code_ready[slot]) begin
      int chip_offset;
      chip_offset = position - cfg.corr_start - prompt_delay;
      if (chip_offset >= 0 && chip_offset < 4 * 1023) begin
        real sign;
        sign = code_table[slot][chip_offset / 4] ? -1.0 : 1.0;
        for (int a = 0; a < 4; a++) begin
          real angle;
          angle = TWO_PI * (phase_offset[a][cfg.tx] + doppler[a][cfg.tx] * real'(offset));
          value_i[a] = signal_amp * sign * $cos(angle);
          value_q[a] = signal_amp * sign * $sin(angle);
        end
      end
    end

    for (int a = 0; a < 4; a++) begin
      int level_i;
      int level_q;
      level_i = $rtoi(value_i[a] + 8.5 + real'(noise_source.range(-50, 50)) / 100.0) - 8;
      level_q = $rtoi(value_q[a] + 8.5 + real'(noise_source.range(-50, 50)) / 100.0) - 8;
      if (level_i > 7) level_i = 7;
      if (level_i < -8) level_i = -8;
      if (level_q > 7) level_q = 7;
      if (level_q < -8) level_q = -8;
      next_i[a] = 4'(level_i);
      next_q[a] = 4'(level_q);
    end
  end

  // Driven at the falling edge to keep the number of time steps low. The
  // log holds what the next rising edge captures.
  localparam int LOG_SIZE = 1 << 18;

  logic [31:0] sample_log [LOG_SIZE];

  always @(negedge adc_clk) begin
    for (int a = 0; a < 4; a++) begin
      ant_i[a] = next_i[a];
      ant_q[a] = next_q[a];
      sample_log[int'(sample_count % LOG_SIZE)][8 * a +: 8] = {next_i[a], next_q[a]};
    end
  end

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  real axi_in_delay   = 1.0;
  bit  axi_owner      = 0;
  int  bready_stall   = 0;
  int  rready_stall   = 0;
  top_random axi_random;
  top_random junk_random;

  // Address, data and strobes carry no meaning outside their handshake, so
  // the master fills them with noise there.
  task automatic axi_junk_address();
    if (!s_axi_awvalid) s_axi_awaddr = 16'(junk_random.next());
    if (!s_axi_arvalid) s_axi_araddr = 16'(junk_random.next());
  endtask

  task automatic axi_junk_data();
    s_axi_wdata = junk_random.next();
    s_axi_wstrb = 4'(junk_random.next());
  endtask

  initial begin
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  end

  task automatic axi_acquire();
    while (axi_owner) @(posedge axi_clk);
    axi_owner = 1;
  endtask

  task automatic axi_release();
    axi_owner = 0;
  endtask

  task automatic axi_drive_point();
    @(posedge axi_clk);
    #(axi_in_delay);
  endtask

  // One process runs every transfer; the tasks below hand it requests.
  bit          request_valid = 0;
  bit          request_done  = 0;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  int          request_order;
  logic [3:0]  request_strb;
  logic [31:0] result_data;
  logic [1:0]  result_resp;
  bit          result_aborted;
  int          result_cycles;

  // order: 0 AW and W together, 1 AW first, 2 W first
  task automatic axi_write_full(input logic [15:0] addr, input logic [31:0] data,
                                input int order, input logic [3:0] strb,
                                output logic [1:0] resp, output bit aborted,
                                output int wait_cycles);
    axi_acquire();
    request_write = 1;
    request_addr  = addr;
    request_data  = data;
    request_order = order;
    request_strb  = strb;
    request_valid = 1;
    wait (request_done);
    request_done = 0;
    resp         = result_resp;
    aborted      = result_aborted;
    wait_cycles  = result_cycles;
    axi_release();
  endtask

  task automatic axi_read_full(input logic [15:0] addr, output logic [31:0] data,
                               output logic [1:0] resp, output bit aborted,
                               output int wait_cycles);
    axi_acquire();
    request_write = 0;
    request_addr  = addr;
    request_valid = 1;
    wait (request_done);
    request_done = 0;
    data         = result_data;
    resp         = result_resp;
    aborted      = result_aborted;
    wait_cycles  = result_cycles;
    axi_release();
  endtask

  initial begin : axi_master
    bit aw_done;
    bit w_done;
    bit r_done;
    bit b_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    int cycles;

    forever begin
      wait (request_valid);
      request_valid  = 0;
      result_aborted = 0;
      result_resp    = 2'bxx;
      result_data    = 'x;
      aw_done = 0;
      w_done  = 0;
      b_done  = 0;
      r_done  = 0;
      cycles  = 0;
      axi_drive_point();
      if (request_write) begin
        if (request_order != 2) begin
          s_axi_awaddr  = request_addr;
          s_axi_awvalid = 1'b1;
        end
        if (request_order != 1) begin
          s_axi_wdata  = request_data;
          s_axi_wstrb  = request_strb;
          s_axi_wvalid = 1'b1;
        end
        s_axi_bready = (bready_stall == 0) ? 1'b1 : axi_random.chance(100 - bready_stall);
      end else begin
        s_axi_araddr  = request_addr;
        s_axi_arvalid = 1'b1;
        s_axi_rready  = (rready_stall == 0) ? 1'b1 : axi_random.chance(100 - rready_stall);
      end

      while (!(b_done || r_done)) begin
        @(axi_pre_edge);
        aw_fire = s_axi_awvalid && s_axi_awready;
        w_fire  = s_axi_wvalid && s_axi_wready;
        ar_fire = s_axi_arvalid && s_axi_arready;
        b_fire  = request_write && s_axi_bvalid && s_axi_bready;
        r_fire  = !request_write && s_axi_rvalid && s_axi_rready;
        if (b_fire) begin
          result_resp = s_axi_bresp;
          b_done      = 1;
        end
        if (r_fire) begin
          result_data = s_axi_rdata;
          result_resp = s_axi_rresp;
          r_done      = 1;
        end
        axi_drive_point();
        cycles++;
        if (!axi_rst_n) begin
          result_aborted = 1;
          break;
        end
        if (aw_fire) begin
          s_axi_awvalid = 1'b0;
          aw_done = 1;
          if (request_order == 1) begin
            s_axi_wdata  = request_data;
            s_axi_wstrb  = request_strb;
            s_axi_wvalid = 1'b1;
          end
        end
        if (w_fire) begin
          s_axi_wvalid = 1'b0;
          w_done = 1;
          axi_junk_data();
          if (request_order == 2) begin
            s_axi_awaddr  = request_addr;
            s_axi_awvalid = 1'b1;
          end
        end
        if (ar_fire) s_axi_arvalid = 1'b0;
        axi_junk_address();
        if (request_write) s_axi_bready = (bready_stall == 0) ? 1'b1 : axi_random.chance(100 - bready_stall);
        else s_axi_rready = (rready_stall == 0) ? 1'b1 : axi_random.chance(100 - rready_stall);
        if (cycles > 6000) begin
          fail($sformatf("access to %h got no response", request_addr));
          result_aborted = 1;
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
      axi_junk_address();
      axi_junk_data();
      result_cycles = cycles;
      request_done  = 1;
    end
  end

  int write_order_next = 0;

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         aborted;
    int         cycles;
    axi_write_full(addr, data, write_order_next, 4'hF, resp, aborted, cycles);
    write_order_next = (write_order_next + 1) % 3;
    if (!aborted && resp !== OKAY) fail($sformatf("write %h <= %h answered %b", addr, data, resp));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         aborted;
    int         cycles;
    axi_read_full(addr, data, resp, aborted, cycles);
    if (!aborted && resp !== OKAY) fail($sformatf("read %h answered %b", addr, resp));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h = %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // =========================================================================
  // AXI protocol monitor
  // =========================================================================

  int   writes_open = 0;
  int   reads_open  = 0;
  bit   aw_taken    = 0;
  bit   w_taken     = 0;
  logic prev_bvalid = 0;
  logic prev_bready = 0;
  logic [1:0] prev_bresp;
  logic prev_rvalid = 0;
  logic prev_rready = 0;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;
  int   core_down_cycles = 0;
  int   axi_down_cycles  = 0;

  always @(axi_pre_edge) begin
    if (!axi_rst_n) begin
      axi_down_cycles++;
      writes_open = 0;
      reads_open  = 0;
      aw_taken    = 0;
      w_taken     = 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
      if (axi_down_cycles > 1 && reset_done) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI outputs active during AXI reset");
      end
    end else begin
      axi_down_cycles = 0;

      // Ready low while the core is in reset, after the crossing
      if (!rst_n) core_down_cycles++;
      else core_down_cycles = 0;
      if (core_down_cycles > 4 && reset_done && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high while the core is in reset");

      // Held responses
      if (prev_bvalid && !prev_bready) begin
        if (!s_axi_bvalid) fail("BVALID dropped before BREADY");
        else if (s_axi_bresp !== prev_bresp) fail("BRESP changed while BVALID held");
      end
      if (prev_rvalid && !prev_rready) begin
        if (!s_axi_rvalid) fail("RVALID dropped before RREADY");
        else if (s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata)
          fail("read response changed while RVALID held");
      end

      // Responses only for accepted transfers
      if (s_axi_awvalid && s_axi_awready) aw_taken = 1;
      if (s_axi_wvalid && s_axi_wready) w_taken = 1;
      if (s_axi_bvalid && reset_done && axi_up) begin
        if (writes_open == 0 && !(aw_taken && w_taken)) fail("BVALID without an accepted write");
      end
      if (s_axi_rvalid && reset_done && reads_open == 0 && !(s_axi_arvalid && s_axi_arready))
        fail("RVALID without an accepted read");
      if (aw_taken && w_taken) begin
        writes_open++;
        aw_taken = 0;
        w_taken  = 0;
      end
      if (s_axi_arvalid && s_axi_arready) reads_open++;
      if (s_axi_bvalid && s_axi_bready && writes_open > 0) writes_open--;
      if (s_axi_rvalid && s_axi_rready && reads_open > 0) reads_open--;
      if (writes_open + reads_open > 1) fail("more than one AXI transfer accepted at a time");

      prev_bvalid = s_axi_bvalid;
      prev_bready = s_axi_bready;
      prev_bresp  = s_axi_bresp;
      prev_rvalid = s_axi_rvalid;
      prev_rready = s_axi_rready;
      prev_rresp  = s_axi_rresp;
      prev_rdata  = s_axi_rdata;
    end
  end

  // =========================================================================
  // Stream consumer
  // =========================================================================

  int        tready_mode    = 0;  // 0 always, 1 random, 2 held low
  int        tready_percent = 90;
  int        stall_channel  = -1; // hold tready low from this channel's next header
  top_random stream_random;

  logic [31:0] record_words [$];
  logic        prev_tvalid = 0;
  logic        prev_tready = 0;
  logic [31:0] prev_tdata;
  logic        prev_tlast;
  int          core_reset_cycles = 0;

  initial m_axis_tready = 1'b0;

  // The ready set here is the one that the next rising edge sees
  always @(negedge clk) begin
    if (stall_channel >= 0 && reset_done && m_axis_tvalid && record_words.size() == 0
        && m_axis_tdata[31:28] != 4'd3 && int'(m_axis_tdata[27:26]) == stall_channel) begin
      tready_mode   = 2;
      stall_channel = -1;
    end
    case (tready_mode)
      0:       m_axis_tready = 1'b1;
      1:       m_axis_tready = stream_random.chance(tready_percent);
      default: m_axis_tready = 1'b0;
    endcase
    if (!rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 1 && reset_done && m_axis_tvalid)
        fail("m_axis_tvalid high during core reset");
      record_words.delete();
      prev_tvalid = 0;
    end else if (reset_done) begin
      if (core_reset_cycles > 0 && m_axis_tvalid) fail("m_axis_tvalid high in the first cycle after reset");
      core_reset_cycles = 0;
      if (prev_tvalid && !prev_tready) begin
        if (!m_axis_tvalid) fail("tvalid dropped before tready");
        else if (m_axis_tdata !== prev_tdata || m_axis_tlast !== prev_tlast)
          fail("stream word changed while tvalid held");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        record_words.push_back(m_axis_tdata);
        if (m_axis_tlast) begin
          handle_record(record_words);
          record_words.delete();
        end else if (record_words.size() > 80) begin
          fail("record without tlast");
          record_words.delete();
        end
      end
      prev_tvalid = m_axis_tvalid;
      prev_tready = m_axis_tready;
      prev_tdata  = m_axis_tdata;
      prev_tlast  = m_axis_tlast;
    end
  end

  // =========================================================================
  // Channel configuration and loop tracking
  // =========================================================================

  int          taps = 24;
  logic [31:0] ch_ctrl_value [4];
  logic [23:0] lockmin       [4];
  logic [31:0] target        [4];
  int          int_period    = 0;
  bit          channel_on    [4];

  typedef struct {
    bit          known;
    bit          code_known;
    loop_state_t state;
    int          last_frame;
  } track_t;

  track_t      track [4][12];

  // Seeds committed and not yet loaded
  bit          seed_pending  [4];
  bit          seed_expected [4][12];
  int          seed_min_key  [4][12];
  loop_state_t seed_state    [4][12];

  // Last loop results, for host state reads
  logic [63:0] state_words [4][12][5];
  bit          state_known [4][12];

  // Measurement record waiting for its profile
  typedef struct {
    bit          valid;
    int          frame;
    int          slot;
    logic [31:0] words [8];
    loop_state_t start;
    bit          lock;
  } pending_meas_t;

  typedef struct {
    bit          valid;
    int          frame;
    logic [31:0] taps_i [32];
    logic [31:0] taps_q [32];
  } pending_profile_t;

  pending_meas_t    pend_meas    [4][12];
  pending_profile_t pend_profile [4][12];

  // Adjustment of each frame as predicted from the loop requests
  int  adjust_of_frame [int];
  int  loop_request    [int];
  int  adj_channel   = 0;
  int  adj_slot      = 0;
  bit  adj_host      = 0;
  int  host_adjust   [int];
  bit  check_frame_numbers = 1;
  bit  check_valid_bits    = 1;
  bit  expect_valid        = 1;

  // Record counts
  int  meas_records   [4];
  int  meas_ok_count  = 0;
  int  profile_count  [4];
  int  abort_count    [4];
  int  early_aborts   [4];
  int  state_records  = 0;
  int  last_state_frame = -1;
  longint last_meas_cycle  = 0;
  bit  allow_gaps = 0;
  longint meas_arrival_cycle [int];

  function automatic logic [31:0] sext24_of(logic [31:0] v);
    return {{8{v[23]}}, v[23:0]};
  endfunction

  localparam int ADJUST_UNKNOWN = 99;

  function automatic bit adjust_known(int frame);
    return !adjust_of_frame.exists(frame) || adjust_of_frame[frame] != ADJUST_UNKNOWN;
  endfunction

  function automatic int adjust_for(int frame);
    if (adjust_of_frame.exists(frame) && adjust_of_frame[frame] != ADJUST_UNKNOWN)
      return adjust_of_frame[frame];
    return 0;
  endfunction

  // =========================================================================
  // Correlator reference
  // =========================================================================

  localparam int MIX_C [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
  localparam int MIX_S [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};

  bit  corr_enable  = 1;
  int  corr_checked = 0;
  int  corr_skipped = 0;
  int  corr_offset  = 0;

  // Tap sums of one window whose sample 0 has log index first_label; only
  // the prompt tap when prompt_only is set
  function automatic void correlate(input int ch, input slot_cfg_t cfg, input loop_state_t start,
                                    input longint first_label, input bit prompt_only,
                                    output logic [19:0] sum_i [32], output logic [19:0] sum_q [32]);
    bit          chips [1023];
    bit          chip_valid [4096];
    bit          chip_value [4096];
    logic [31:0] phi;
    logic [47:0] code;
    int          first_chip;
    bit          started;

    code_chips(cfg.code, chips);
    for (int k = 0; k < 32; k++) begin
      sum_i[k] = '0;
      sum_q[k] = '0;
    end

    // Replica chip of every window sample
    code    = start.code;
    started = 0;
    first_chip = 0;
    for (int m = 0; m < cfg.corr_length; m++) begin
      int n;
      n = int'(signed'(code[47:32]));
      chip_valid[m] = n >= 0;
      if (n >= 0 && !started) begin
        started    = 1;
        first_chip = n;
      end
      chip_value[m] = (n >= 0) ? chips[(n - first_chip) % 1023] : 1'b0;
      code = code + {16'd0, start.rate};
    end

    phi = start.phase[31:0];
    for (int m = 0; m < cfg.corr_length; m++) begin
      logic [7:0]  data;
      int          value_i;
      int          value_q;
      int          mixed_i;
      int          mixed_q;
      int          q_index;
      int          offset;
      data    = sample_log[int'((first_label + m) % LOG_SIZE)][8 * ch +: 8];
      value_i = int'(signed'(data[7:4]));
      value_q = int'(signed'(data[3:0]));
      q_index = int'(phi[31:28]);
      mixed_i = value_i * MIX_C[q_index] + value_q * MIX_S[q_index];
      mixed_q = value_q * MIX_C[q_index] - value_i * MIX_S[q_index];
      mixed_i = int'(signed'(8'(mixed_i)));
      mixed_q = int'(signed'(8'(mixed_q)));
      offset  = cfg.corr_start + m;
      if (offset >= cfg.blank_start && offset < cfg.blank_start + cfg.blank_length) begin
        mixed_i = 0;
        mixed_q = 0;
      end
      for (int k = 0; k < taps; k++) begin
        if (prompt_only && k != taps / 2) continue;
        if (m - k >= 0 && chip_valid[m - k]) begin
          if (chip_value[m - k]) begin
            sum_i[k] = sum_i[k] - 20'(mixed_i);
            sum_q[k] = sum_q[k] - 20'(mixed_q);
          end else begin
            sum_i[k] = sum_i[k] + 20'(mixed_i);
            sum_q[k] = sum_q[k] + 20'(mixed_q);
          end
        end
      end
      phi = phi + start.freq;
    end
  endfunction

  // Records can leave after a later frame moved the origin
  function automatic longint origin_for(int frame);
    int from;
    from = frame;
    if (origin_of_frame.exists(from) || origin_of_frame.prev(from)) return origin_of_frame[from];
    return frame_origin;
  endfunction

  // Finds the sample alignment that reproduces the prompt sums, then
  // compares every tap there
  function automatic void check_correlation(int ch, int tx, int frame, int slot, loop_state_t start,
                                            logic [31:0] prompt_i, logic [31:0] prompt_q,
                                            bit full, logic [31:0] taps_i [32], logic [31:0] taps_q [32]);
    slot_cfg_t   cfg;
    longint      estimate;
    logic [19:0] sum_i [32];
    logic [19:0] sum_q [32];
    bit          found;

    if (!corr_enable) return;
    if (!start.rate_known) begin
      corr_skipped++;
      return;
    end
    cfg      = slot_of_frame(frame, slot);
    estimate = origin_for(frame) + longint'(frame) * FRAME_SAMPLES + slot * SLOT_SAMPLES + cfg.corr_start;
    found    = 0;
    for (int step = 0; step <= 40 && !found; step++) begin
      int delta;
      delta = corr_offset + ((step % 2 == 0) ? step / 2 : -(step + 1) / 2);
      correlate(ch, cfg, start, estimate + delta, 1'b1, sum_i, sum_q);
      if ({{12{sum_i[taps / 2][19]}}, sum_i[taps / 2]} === prompt_i
          && {{12{sum_q[taps / 2][19]}}, sum_q[taps / 2]} === prompt_q) begin
        found       = 1;
        corr_offset = delta;
      end
    end
    if (!found) begin
      fail($sformatf("ch%0d tx%0d frame %0d: no sample alignment gives the prompt sums %h %h",
                     ch, tx, frame, prompt_i, prompt_q));
      return;
    end
    corr_checked++;
    if (!full) return;
    correlate(ch, cfg, start, estimate + corr_offset, 1'b0, sum_i, sum_q);
    for (int k = 0; k < taps; k++) begin
      if ({{4{sum_i[k][19]}}, sum_i[k]} !== taps_i[k][23:0] || {{4{sum_q[k][19]}}, sum_q[k]} !== taps_q[k][23:0])
        fail($sformatf("ch%0d tx%0d frame %0d tap %0d: sums %h %h, expected %h %h", ch, tx, frame, k,
                       taps_i[k], taps_q[k], sum_i[k], sum_q[k]));
    end
  endfunction

  // Loop of one window once record and profile are both in
  function automatic void run_loop(int ch, int tx);
    pending_meas_t      m;
    logic [31:0]        e_phi;
    logic [31:0]        amp;
    logic [31:0]        amp_early;
    logic [31:0]        amp_late;
    logic [31:0]        unused_angle;
    logic signed [31:0] e_tau;
    bit                 tau_known;
    loop_state_t        next;
    int                 adjust;
    loop_gain_t         gain;

    m = pend_meas[ch][tx];
    pend_meas[ch][tx].valid = 0;
    cordic(m.words[4], m.words[5], e_phi, amp);
    tau_known = 0;
    e_tau     = 0;
    if (int_period == 0 && pend_profile[ch][tx].valid && pend_profile[ch][tx].frame == m.frame)
      check_correlation(ch, tx, m.frame, m.slot, m.start, m.words[4], m.words[5], 1'b1,
                        pend_profile[ch][tx].taps_i, pend_profile[ch][tx].taps_q);
    else
      check_correlation(ch, tx, m.frame, m.slot, m.start, m.words[4], m.words[5], 1'b0,
                        pend_profile[ch][tx].taps_i, pend_profile[ch][tx].taps_q);
    if (int_period == 0 && pend_profile[ch][tx].valid && pend_profile[ch][tx].frame == m.frame) begin
      cordic(pend_profile[ch][tx].taps_i[taps / 2 - 2], pend_profile[ch][tx].taps_q[taps / 2 - 2],
             unused_angle, amp_early);
      cordic(pend_profile[ch][tx].taps_i[taps / 2 + 2], pend_profile[ch][tx].taps_q[taps / 2 + 2],
             unused_angle, amp_late);
      e_tau     = code_error(amp_early, amp_late);
      tau_known = 1;
      if (sext24_of(pend_profile[ch][tx].taps_i[taps / 2]) !== m.words[4]
          || sext24_of(pend_profile[ch][tx].taps_q[taps / 2]) !== m.words[5])
        fail($sformatf("ch%0d tx%0d frame %0d: profile prompt %h %h, record %h %h", ch, tx, m.frame,
                       pend_profile[ch][tx].taps_i[taps / 2], pend_profile[ch][tx].taps_q[taps / 2],
                       m.words[4], m.words[5]));
      pend_profile[ch][tx].valid = 0;
    end

    gain   = gains_from_ctrl(ch_ctrl_value[ch]);
    adjust = adjust_for(m.frame);
    next   = loop_next(m.start, gain, m.lock, e_phi, e_tau, tau_known, adjust);
    if (!adjust_known(m.frame)) next.rate_known = 0;

    track[ch][tx].known      = 1;
    track[ch][tx].code_known = next.rate_known;
    track[ch][tx].state      = next;
    track[ch][tx].last_frame = m.frame;

    state_words[ch][tx][0] = {next.phase[31:0], next.freq};
    state_words[ch][tx][1] = {next.phase[63:32], next.code[47:16]};
    state_words[ch][tx][2] = {next.rate, next.code[15:0], 7'd0, m.lock, 4'd0, 4'd0};
    state_words[ch][tx][3] = {m.words[4], m.words[5]};
    state_words[ch][tx][4] = {amp, e_phi};
    state_known[ch][tx]    = next.rate_known;

    // Request for the next frame
    if (ch == adj_channel && m.slot == adj_slot && next.rate_known)
      loop_request[m.frame] = adjust_request(next.code, target[ch]);
    if (adj_host) begin
      adjust_of_frame[m.frame + 1] = host_adjust.exists(m.frame + 1) ? host_adjust[m.frame + 1] : 0;
    end else if (ch == adj_channel && m.slot == adj_slot) begin
      if (next.rate_known)
        adjust_of_frame[m.frame + 1] = adjust_request(next.code, target[ch]);
      else
        adjust_of_frame[m.frame + 1] = ADJUST_UNKNOWN;
    end
  endfunction

  // =========================================================================
  // Kalman model feeding
  // =========================================================================

  kf_model kf;
  bit      kf_modeled = 0;

  typedef struct {
    int          frame;
    int          slot;
    int          ch;
    int          tx;
    logic [63:0] phase;
  } kf_op_t;

  kf_op_t kf_queue [$];

  function automatic int op_key(int frame, int slot, int ch);
    return frame * 64 + slot * 4 + ch;
  endfunction

  // Place in the engine's order: slot then channel, unless the frame was
  // planned by plan_frames
  int engine_rank [int];

  function automatic int queue_key(kf_op_t op);
    int key;
    key = op_key(op.frame, op.slot, op.ch);
    if (engine_rank.exists(key)) return op.frame * 64 + engine_rank[key];
    return key;
  endfunction

  function automatic void kf_enqueue(kf_op_t op);
    int position;
    position = kf_queue.size();
    while (position > 0 && queue_key(kf_queue[position - 1]) > queue_key(op)) position--;
    kf_queue.insert(position, op);
  endfunction

  // Applies queued updates up to and including key
  function automatic void kf_advance(int key);
    while (kf_queue.size() > 0 && queue_key(kf_queue[0]) <= key) begin
      kf_op_t op;
      bit     ran;
      op  = kf_queue.pop_front();
      ran = kf.measurement(op.ch, op.tx, op.phase, 1'b1);
    end
  endfunction

  function automatic void kf_flush();
    kf_advance(32'h7FFF_FFFF);
  endfunction

  // =========================================================================
  // Measurement queue plan
  // =========================================================================

  // Each channel's measurement waits in one register, a newer one replaces
  // it and counts as lost, and the idle engine takes the waiting ones
  // round-robin. All loops deliver a fixed time after their window ends, so
  // arrivals keep the spacing of the window ends, 13 quarter cycles a
  // sample. The plan assumes an idle engine and empty registers at the
  // frame's first window, and every measurement valid and locked.
  int queue_pointer      = 0;
  int meas_lost_expected = 0;
  int meas_overwritten   = 0;

  function automatic int plan_frame(input int frame, input int update_cycles, input int pointer_in,
                                    output int pointer_out, output int rank [int]);
    int     window_slot [$];
    longint window_end  [$];
    int     held [4];
    longint free_at;
    int     pointer;
    int     place;
    int     lost;

    // Enabled windows by their end
    for (int s = 0; s < 12; s++) begin
      slot_cfg_t cfg;
      longint    finish;
      int        n;
      cfg = slot_of_frame(frame, s);
      if (!cfg.enable) continue;
      finish = 13 * longint'(s * SLOT_SAMPLES + cfg.corr_start + cfg.corr_length);
      n = window_end.size();
      while (n > 0 && window_end[n - 1] > finish) n--;
      window_end.insert(n, finish);
      window_slot.insert(n, s);
    end

    rank.delete();
    held    = '{-1, -1, -1, -1};
    free_at = 0;
    pointer = pointer_in;
    place   = 0;
    lost    = 0;
    for (int w = 0; w <= window_end.size(); w++) begin
      longint arrival;
      arrival = (w < window_end.size()) ? window_end[w] : 64'h7FFF_FFFF_FFFF_FFFF;

      // Updates that start before the arrival
      forever begin
        int pick;
        pick = -1;
        for (int step = 0; step < 4 && pick < 0; step++)
          if (held[(pointer + step) % 4] >= 0) pick = (pointer + step) % 4;
        if (pick < 0 || free_at >= arrival) break;
        rank[op_key(frame, held[pick], pick)] = place;
        place++;
        held[pick] = -1;
        pointer    = (pick + 1) % 4;
        free_at    = free_at + 4 * longint'(update_cycles);
      end
      if (w == window_end.size()) break;

      // Arrival of the window's measurements
      for (int ch = 0; ch < 4; ch++) begin
        if (!channel_on[ch]) continue;
        if (held[ch] >= 0) begin
          rank[op_key(frame, held[ch], ch)] = -1;
          lost++;
        end
        held[ch] = window_slot[w];
      end
      if (free_at < arrival) free_at = arrival;
    end
    pointer_out = pointer;
    return lost;
  endfunction

  // An update takes 2,003 to 2,100 cycles, so a table whose order depends
  // on where in that range it falls is refused.
  function automatic void plan_frames(int first, int last);
    for (int frame = first; frame <= last; frame++) begin
      int short_rank [int];
      int long_rank  [int];
      int short_pointer;
      int long_pointer;
      int short_lost;
      int long_lost;
      bit same;
      short_lost = plan_frame(frame, 2003, queue_pointer, short_pointer, short_rank);
      long_lost  = plan_frame(frame, 2100, queue_pointer, long_pointer, long_rank);
      same = short_lost == long_lost && short_pointer == long_pointer && short_rank.size() == long_rank.size();
      foreach (short_rank[key]) if (!long_rank.exists(key) || long_rank[key] != short_rank[key]) same = 0;
      if (!same) fail($sformatf("frame %0d: the engine order depends on the update length", frame));
      foreach (short_rank[key]) begin
        engine_rank[key] = short_rank[key];
        if (verbose)
          $display("plan frame %0d slot %0d ch%0d: %s", frame, (key % 64) / 4, key % 4,
                   short_rank[key] < 0 ? "lost" : $sformatf("update %0d", short_rank[key]));
      end
      queue_pointer      = short_pointer;
      meas_lost_expected += short_lost;
    end
  endfunction

  // =========================================================================
  // Record checks
  // =========================================================================

  function automatic void handle_record(ref logic [31:0] words [$]);
    logic [31:0] header;
    int          kind;
    header = words[0];
    kind   = int'(header[31:28]);
    if (verbose) begin
      string line;
      line = "";
      foreach (words[n]) if (n < 12) line = {line, $sformatf(" %h", words[n])};
      $display("[%0t] record of %0d words:%s", $time, words.size(), line);
    end
    case (kind)
      1:       check_measurement(words);
      2:       check_profile(words);
      3:       check_state_record(words);
      default: fail($sformatf("record of type %0d, header %h, %0d words", kind, header, words.size()));
    endcase
  endfunction

  function automatic void check_header(logic [31:0] header, int ch, int tx, int slot, int frame,
                                       string what);
    slot_cfg_t cfg;
    cfg = slot_of_frame(frame, slot);
    if (slot > 11 || !cfg.enable || cfg.tx != tx)
      fail($sformatf("%s header %h: slot %0d does not hold tx %0d in frame %0d", what, header, slot,
                     tx, frame));
    if (!channel_on[ch]) fail($sformatf("%s header %h from a disabled channel", what, header));
    if (check_valid_bits && header[17] !== expect_valid)
      fail($sformatf("%s header %h: VALID %b, expected %b", what, header, header[17], expect_valid));
  endfunction

  function automatic void check_measurement(ref logic [31:0] words [$]);
    logic [31:0] header;
    int          ch;
    int          tx;
    int          slot;
    int          frame;
    slot_cfg_t   cfg;
    int          overlap;
    logic [31:0] e_phi;
    logic [31:0] amp;
    bit          lock;
    loop_state_t start;
    logic [63:0] meas_phase;

    if (words.size() != 8) begin
      fail($sformatf("measurement record of %0d words", words.size()));
      return;
    end
    header = words[0];
    ch     = int'(header[27:26]);
    tx     = int'(header[25:22]);
    slot   = int'(header[21:18]);
    frame  = int'(header[15:0]);
    if (tx > 11 || slot > 11) begin
      fail($sformatf("measurement header %h out of range", header));
      return;
    end
    if (pend_meas[ch][tx].valid) run_loop(ch, tx);
    check_header(header, ch, tx, slot, frame, "measurement");
    meas_records[ch]++;
    last_meas_cycle = cycle_count;
    if (!meas_arrival_cycle.exists(frame * 16 + slot)) meas_arrival_cycle[frame * 16 + slot] = cycle_count;

    // Counts
    cfg     = slot_of_frame(frame, slot);
    overlap = 0;
    for (int o = cfg.corr_start; o < cfg.corr_start + cfg.corr_length; o++)
      if (o >= cfg.blank_start && o < cfg.blank_start + cfg.blank_length) overlap++;
    if (words[6] !== {16'(cfg.corr_length - overlap), 16'(overlap)})
      fail($sformatf("ch%0d slot %0d frame %0d: counts %h, expected %0d correlated and %0d blanked",
                     ch, slot, frame, words[6], cfg.corr_length - overlap, overlap));

    // Prompt sums are 20-bit values
    if (words[4][31:19] != {13{words[4][19]}} || words[5][31:19] != {13{words[5][19]}})
      fail($sformatf("ch%0d tx%0d: prompt %h %h is not a sign-extended 20-bit value", ch, tx,
                     words[4], words[5]));

    // Lock
    cordic(words[4], words[5], e_phi, amp);
    lock = amp >= {8'd0, lockmin[ch]};
    if (header[16] !== lock)
      fail($sformatf("ch%0d tx%0d frame %0d: LOCK %b, prompt magnitude %0d against %0d", ch, tx,
                     frame, header[16], amp, lockmin[ch]));

    // Frame numbers follow on
    if (check_frame_numbers && track[ch][tx].known && frame != track[ch][tx].last_frame + 1)
      fail($sformatf("ch%0d tx%0d: frame %0d follows frame %0d", ch, tx, frame,
                     track[ch][tx].last_frame));

    // State at the window start
    meas_phase = {words[1], words[2]};
    start.phase = window_phase(meas_phase, e_phi, signed'(words[7]),
                               16'(slot * SLOT_SAMPLES + cfg.corr_start));
    start.freq  = signed'(words[7]);
    // The record holds bits [47:16] of the code phase, the rest comes from
    // the seed or the loop that ran before
    start.code  = {words[3], 16'd0};
    start.rate       = RATE_NOM;
    start.rate_known = 0;
    if (seed_expected[ch][tx] && frame * 16 + slot >= seed_min_key[ch][tx]) begin
      seed_expected[ch][tx] = 0;
      if (start.phase !== seed_state[ch][tx].phase || start.freq !== seed_state[ch][tx].freq
          || words[3] !== seed_state[ch][tx].code[47:16])
        fail($sformatf("ch%0d tx%0d frame %0d: window started from phase %h freq %h code %h, seed %h %h %h",
                       ch, tx, frame, start.phase, start.freq, start.code, seed_state[ch][tx].phase,
                       seed_state[ch][tx].freq, seed_state[ch][tx].code));
      start.code       = seed_state[ch][tx].code;
      start.rate       = seed_state[ch][tx].rate;
      start.rate_known = 1;
    end else if (track[ch][tx].known && (!allow_gaps || frame == track[ch][tx].last_frame + 1)) begin
      loop_state_t expected;
      expected = track[ch][tx].state;
      if (adjust_known(track[ch][tx].last_frame)) begin
        if (start.phase !== expected.phase || start.freq !== expected.freq)
          fail($sformatf("ch%0d tx%0d frame %0d: carrier phase %h freq %h, loop gave %h %h (adjust %0d)",
                         ch, tx, frame, start.phase, start.freq, expected.phase, expected.freq,
                         adjust_for(track[ch][tx].last_frame)));
        else
          chain_checks++;
        if (expected.rate_known && words[3] !== expected.code[47:16])
          fail($sformatf("ch%0d tx%0d frame %0d: code phase %h, loop gave %h", ch, tx, frame,
                         words[3], expected.code[47:16]));
      end
      if (expected.rate_known)
        start.code = expected.code;
      start.rate       = expected.rate;
      start.rate_known = expected.rate_known;
    end

    pend_meas[ch][tx].valid       = 1;
    pend_meas[ch][tx].frame       = frame;
    pend_meas[ch][tx].slot        = slot;
    pend_meas[ch][tx].start       = start;
    pend_meas[ch][tx].lock        = lock;
    for (int n = 0; n < 8; n++) pend_meas[ch][tx].words[n] = words[n];
    if (int_period != 0) check_integration(ch, tx, frame, words[4], words[5]);
    if (int_period != 0 || (pend_profile[ch][tx].valid && pend_profile[ch][tx].frame == frame))
      run_loop(ch, tx);

    // Filter input
    if (header[16] && header[17]) begin
      meas_ok_count++;
      if (kf_modeled) begin
        kf_op_t op;
        op.frame = frame;
        op.slot  = slot;
        op.ch    = ch;
        op.tx    = tx;
        op.phase = meas_phase;
        if (engine_rank.exists(op_key(frame, slot, ch)) && engine_rank[op_key(frame, slot, ch)] < 0)
          meas_overwritten++;
        else
          kf_enqueue(op);
      end
    end
  endfunction

  // Prompt sums over an integration period of several windows
  logic [23:0] sum_prompt_i [4][12];
  logic [23:0] sum_prompt_q [4][12];
  int          sum_windows  [4][12];

  function automatic void check_integration(int ch, int tx, int frame, logic [31:0] prompt_i,
                                            logic [31:0] prompt_q);
    sum_prompt_i[ch][tx] = sum_prompt_i[ch][tx] + prompt_i[23:0];
    sum_prompt_q[ch][tx] = sum_prompt_q[ch][tx] + prompt_q[23:0];
    sum_windows[ch][tx]++;
    if (pend_profile[ch][tx].valid && pend_profile[ch][tx].frame == frame) begin
      if (sum_windows[ch][tx] != int_period + 1)
        fail($sformatf("ch%0d tx%0d: profile after %0d windows, period %0d", ch, tx,
                       sum_windows[ch][tx], int_period + 1));
      if (pend_profile[ch][tx].taps_i[taps / 2][23:0] !== sum_prompt_i[ch][tx]
          || pend_profile[ch][tx].taps_q[taps / 2][23:0] !== sum_prompt_q[ch][tx])
        fail($sformatf("ch%0d tx%0d frame %0d: integrated prompt %h %h, sum of records %h %h", ch, tx,
                       frame, pend_profile[ch][tx].taps_i[taps / 2], pend_profile[ch][tx].taps_q[taps / 2],
                       sum_prompt_i[ch][tx], sum_prompt_q[ch][tx]));
      pend_profile[ch][tx].valid = 0;
      sum_prompt_i[ch][tx] = '0;
      sum_prompt_q[ch][tx] = '0;
      sum_windows[ch][tx]  = 0;
    end else if (sum_windows[ch][tx] > int_period) begin
      fail($sformatf("ch%0d tx%0d frame %0d: no profile after %0d windows", ch, tx, frame,
                     sum_windows[ch][tx]));
      sum_windows[ch][tx] = 0;
    end
  endfunction

  function automatic void check_profile(ref logic [31:0] words [$]);
    logic [31:0] header;
    int          ch;
    int          tx;
    int          slot;
    int          frame;
    int          length;
    header = words[0];
    ch     = int'(header[27:26]);
    tx     = int'(header[25:22]);
    slot   = int'(header[21:18]);
    frame  = int'(header[15:0]);
    length = 1 + 2 * taps;
    if (tx > 11 || slot > 11) begin
      fail($sformatf("profile header %h out of range", header));
      return;
    end
    check_header(header, ch, tx, slot, frame, "profile");

    if (words.size() != length) begin
      logic [31:0] last;
      last = words[words.size() - 1];
      if (words.size() > length || words.size() < 2)
        fail($sformatf("profile of %0d words", words.size()));
      else if (last !== {4'hF, header[27:0]})
        fail($sformatf("profile cut at %0d words ends with %h, not the abort word", words.size(), last));
      abort_count[ch]++;
      if (words.size() == 2) early_aborts[ch]++;
      pend_profile[ch][tx].valid = 0;
      return;
    end

    profile_count[ch]++;
    for (int k = 0; k < taps; k++) begin
      logic [31:0] sum_i;
      logic [31:0] sum_q;
      sum_i = words[1 + 2 * k];
      sum_q = words[2 + 2 * k];
      if (sum_i !== sext24_of(sum_i) || sum_q !== sext24_of(sum_q))
        fail($sformatf("profile ch%0d tx%0d tap %0d: %h %h not sign-extended", ch, tx, k, sum_i, sum_q));
      pend_profile[ch][tx].taps_i[k] = sum_i;
      pend_profile[ch][tx].taps_q[k] = sum_q;
    end
    pend_profile[ch][tx].valid = 1;
    pend_profile[ch][tx].frame = frame;
    if (int_period == 0 && pend_meas[ch][tx].valid && pend_meas[ch][tx].frame == frame)
      run_loop(ch, tx);
  endfunction

  int state_record_total = 0;

  function automatic void check_state_record(ref logic [31:0] words [$]);
    logic [31:0] header;
    logic [31:0] expected [9];
    header = words[0];
    state_record_total++;
    if (words.size() != 10) begin
      fail($sformatf("filter state record of %0d words", words.size()));
      return;
    end
    if (header[27:18] !== 10'd0)
      fail($sformatf("filter state header %h: channel, transmitter and slot must be 0", header));
    if (header[16] !== 1'b0) fail($sformatf("filter state header %h: LOCK set", header));
    if (check_frame_numbers && int'(header[15:0]) != last_state_frame + 1)
      fail($sformatf("filter state record of frame %0d after frame %0d", header[15:0], last_state_frame));
    last_state_frame = int'(header[15:0]);

    if (!kf_modeled) begin
      if (int'(words[9][15:0]) < state_records)
        fail($sformatf("filter update count fell to %0d", words[9][15:0]));
      state_records = int'(words[9][15:0]);
      return;
    end

    kf_flush();
    kf.time_update();
    kf.state_record(expected);
    model_compares += 9;
    for (int n = 0; n < 9; n++) begin
      if (words[n + 1] !== expected[n])
        fail($sformatf("filter state record frame %0d word %0d: %h, model %h", header[15:0], n + 1,
                       words[n + 1], expected[n]));
    end
  endfunction

  // =========================================================================
  // Configuration tasks
  // =========================================================================

  function automatic logic [15:0] ch_addr(int ch, logic [7:0] offset);
    return CH_BASE + 16'(ch * 256) + 16'(offset);
  endfunction

  task automatic write_slot(int slot, slot_cfg_t cfg);
    logic [15:0] base;
    base = SLOT_BASE + 16'(slot * 16);
    write_reg(base, {6'd0, cfg.code, 11'd0, cfg.enable, 4'(cfg.tx)});
    write_reg(base + 4, {4'd0, 12'(cfg.corr_length), 4'd0, 12'(cfg.corr_start)});
    write_reg(base + 8, {4'd0, 12'(cfg.blank_length), 4'd0, 12'(cfg.blank_start)});
    slot_shadow[slot] = cfg;
    if (!code_ready[slot] || cfg.enable) prepare_code(slot, cfg.code);
  endtask

  task automatic check_slot(int slot);
    logic [15:0] base;
    slot_cfg_t   cfg;
    base = SLOT_BASE + 16'(slot * 16);
    cfg  = slot_shadow[slot];
    expect_reg(base, {6'd0, cfg.code, 11'd0, cfg.enable, 4'(cfg.tx)}, '1, $sformatf("SLOT_TX %0d", slot));
    expect_reg(base + 4, {4'd0, 12'(cfg.corr_length), 4'd0, 12'(cfg.corr_start)}, '1,
               $sformatf("SLOT_CORR %0d", slot));
    expect_reg(base + 8, {4'd0, 12'(cfg.blank_length), 4'd0, 12'(cfg.blank_start)}, '1,
               $sformatf("SLOT_BLANK %0d", slot));
  endtask

  function automatic logic [31:0] ctrl_word(int k1, int k2, int kc, int kr);
    return {15'd0, 4'(kr), 4'(kc), 4'(k2), 4'(k1), 1'b1};
  endfunction

  task automatic configure_channel(int ch, logic [31:0] ctrl, logic [23:0] lock_level,
                                   logic [31:0] code_target);
    write_reg(ch_addr(ch, CH_CTRL), ctrl);
    write_reg(ch_addr(ch, CH_LOCKMIN), {8'd0, lock_level});
    write_reg(ch_addr(ch, CH_TARGET), code_target);
    ch_ctrl_value[ch] = ctrl;
    lockmin[ch]       = lock_level;
    target[ch]        = code_target;
    channel_on[ch]    = ctrl[0];
  endtask

  // Seed state of transmitter tx as seen at antenna ch
  function automatic loop_state_t seed_for(int ch, int tx);
    loop_state_t s;
    s.freq       = signed'(32'(int'(doppler[ch][tx] * 4294967296.0)));
    s.phase      = {32'(1000 * (tx + 1) + 7 * ch),
                    32'(longint'((phase_offset[ch][tx] - $floor(phase_offset[ch][tx])) * 4294967296.0))};
    s.code       = 0;
    s.rate       = RATE_NOM;
    s.rate_known = 1;
    return s;
  endfunction

  task automatic write_seed(int ch, int tx, loop_state_t s, int min_key = 0);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    word0 = {s.phase[31:0], s.freq};
    word1 = {s.phase[63:32], s.code[47:16]};
    word2 = {s.rate, s.code[15:0], 16'd0};
    write_reg(ch_addr(ch, SEED0_LO), word0[31:0]);
    write_reg(ch_addr(ch, SEED0_LO + 4), word0[63:32]);
    write_reg(ch_addr(ch, SEED0_LO + 8), word1[31:0]);
    write_reg(ch_addr(ch, SEED0_LO + 12), word1[63:32]);
    write_reg(ch_addr(ch, SEED0_LO + 16), word2[31:0]);
    write_reg(ch_addr(ch, SEED0_LO + 20), word2[63:32]);
    write_reg(ch_addr(ch, SEED_COMMIT), 32'(tx));
    seed_pending[ch]      = 1;
    seed_expected[ch][tx] = 1;
    seed_min_key[ch][tx]  = min_key;
    seed_state[ch][tx]    = s;
  endtask

  task automatic wait_seed_taken(int ch);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read_reg(ch_addr(ch, SEED_COMMIT), value);
      polls++;
      if (polls > 2000) begin
        fail($sformatf("ch%0d: seed never taken", ch));
        break;
      end
      if (value[31]) wait_clk(200);
    end while (value[31]);
    seed_pending[ch] = 0;
  endtask

  // Seeds the transmitters of slots[first] to slots[last], each before its
  // first window; a channel holds one pending seed at a time.
  int seed_epoch = 0;

  task automatic seed_range(input int slots [$], input int first, input int last);
    int epoch;
    epoch = seed_epoch;
    for (int n = first; n <= last; n++) begin
      int tx;
      tx = table_new[slots[n]].tx;
      for (int ch = 0; ch < 4; ch++) begin
        if (!channel_on[ch]) continue;
        if (seed_pending[ch]) wait_seed_taken(ch);
        if (epoch != seed_epoch) return;
        write_seed(ch, tx, seed_for(ch, tx));
      end
    end
  endtask

  // =========================================================================
  // Kalman memories over AXI
  // =========================================================================

  function automatic logic [15:0] state_addr(int n);
    return KF_STATE + 16'(4 * n);
  endfunction

  function automatic logic [15:0] cov_addr(int n);
    return KF_COV + 16'(4 * n);
  endfunction

  task automatic kf_write_state(int n, logic [31:0] value);
    write_reg(state_addr(n), value);
    if (kf_modeled) kf.host_state_write(n, value);
  endtask

  task automatic kf_write_cov(int i, int k, logic [31:0] value);
    write_reg(cov_addr(cov_index(i, k)), value);
    if (kf_modeled) kf.host_cov_write(cov_index(i, k), value);
  endtask

  function automatic logic [31:0] fp(real value);
    return fp32_of_real(value);
  endfunction

  // Initial filter: diagonal covariance with a few correlations
  task automatic kf_initialize(real r_noise, real amb_var, real p_floor, real pos_var, real bias_var);
    for (int n = 0; n < STATES; n++) begin
      real value;
      value = (n < 3) ? 1.5 - 0.75 * n : (n == 6) ? 12.5 : (n >= 8) ? 0.0 : 0.125 * n;
      kf_write_state(BASE_X + n, fp(value));
    end
    for (int i = 0; i < STATES; i++) begin
      for (int k = i; k < STATES; k++) begin
        real value;
        value = 0.0;
        if (i == k) value = (i < 3) ? pos_var : (i < 6) ? 1.0 : (i == 6) ? bias_var : (i == 7) ? 4.0 : amb_var;
        else if (k == i + 3 && i < 3) value = 0.5;
        else if (i == 6 && k == 7) value = 1.0;
        else if (i < 3 && k == 6) value = -0.25;
        kf_write_cov(i, k, fp(value));
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      for (int tx = 0; tx < 12; tx++) begin
        real az;
        real el;
        az = 0.5 * tx + 0.3 * copy;
        el = 0.2 + 0.05 * tx;
        kf_write_state(BASE_GEOM + 36 * copy + 3 * tx + 0, fp($cos(el) * $cos(az)));
        kf_write_state(BASE_GEOM + 36 * copy + 3 * tx + 1, fp($cos(el) * $sin(az)));
        kf_write_state(BASE_GEOM + 36 * copy + 3 * tx + 2, fp($sin(el)));
      end
      kf_write_state(BASE_NOISE + 8 * copy + NOISE_R, fp(r_noise * (copy + 1)));
      kf_write_state(BASE_NOISE + 8 * copy + NOISE_Q_VEL, fp(0.01));
      kf_write_state(BASE_NOISE + 8 * copy + NOISE_Q_BIAS, fp(1.0));
      kf_write_state(BASE_NOISE + 8 * copy + NOISE_Q_DRIFT, fp(0.01));
      kf_write_state(BASE_NOISE + 8 * copy + NOISE_Q_AMB, fp(1.0e-6));
      kf_write_state(BASE_NOISE + 8 * copy + NOISE_FLOOR, fp(p_floor));
      kf_write_state(BASE_NOISE + 8 * copy + NOISE_DT, fp(0.001 * (copy + 1)));
      kf_write_state(BASE_NOISE + 8 * copy + 7, 32'd0);
    end
  endtask

  // Waits until the engine has finished the updates of the last window
  task automatic wait_kf_idle();
    logic [31:0] status;
    int          quiet;
    quiet = 0;
    while (quiet < 3) begin
      wait_clk(300);
      if (cycle_count - last_meas_cycle < 4 * 2200 + 600) begin
        quiet = 0;
        continue;
      end
      read_reg(REG_STATUS, status);
      quiet = status[1] ? 0 : quiet + 1;
    end
  endtask

  task automatic kf_compare_state(int n, string what);
    logic [31:0] data;
    read_reg(state_addr(n), data);
    model_compares++;
    if (data !== kf.host_state_read(n))
      fail($sformatf("%s: state value %0d = %h, model %h", what, n, data, kf.host_state_read(n)));
  endtask

  task automatic kf_compare_cov(int i, int k, string what);
    logic [31:0] data;
    read_reg(cov_addr(cov_index(i, k)), data);
    model_compares++;
    if (data !== kf.host_cov_read(cov_index(i, k)))
      fail($sformatf("%s: P[%0d,%0d] = %h, model %h", what, i, k, data, kf.host_cov_read(cov_index(i, k))));
  endtask

  // Full comparison at a quiet point
  task automatic kf_compare_all(input int columns [$], input string what);
    logic [31:0] data;
    wait_kf_idle();
    kf_flush();
    read_reg(REG_KF_STATUS, data);
    begin
      logic [31:0] expected;
      expected = kf.status_read();
      if (data[18:0] !== expected[18:0])
        fail($sformatf("%s: KF_STATUS %h, model %h", what, data, expected));
    end
    if (int'(data[15:0]) != meas_ok_count - meas_overwritten)
      fail($sformatf("%s: %0d updates done, %0d valid locked measurements sent, %0d of them overwritten",
                     what, data[15:0], meas_ok_count, meas_overwritten));
    for (int n = 0; n < STATES; n++) kf_compare_state(BASE_X + n, what);
    for (int n = 0; n < STATES; n++) kf_compare_state(BASE_U + n, what);
    for (int n = 0; n < STATES; n++) kf_compare_state(BASE_K + n, what);
    for (int n = 0; n < 48; n++) if (kf.ref_set[n]) kf_compare_state(BASE_REF + n, what);
    foreach (columns[a]) begin
      foreach (columns[b]) begin
        if (columns[a] <= columns[b]) kf_compare_cov(columns[a], columns[b], what);
      end
    end
    for (int n = 0; n < 56; n += 5) kf_compare_cov(n, 55 - n / 2, what);
  endtask

  // =========================================================================
  // Common start
  // =========================================================================

  task automatic start_up();
    logic [31:0] id;
    noise_source  = new(64'(seed) * 977 + 5);
    axi_random    = new(64'(seed) * 131 + 17);
    junk_random   = new(64'(seed) * 389 + 11);
    stream_random = new(64'(seed) * 613 + 3);
    kf            = new();
    for (int ch = 0; ch < 4; ch++) begin
      for (int tx = 0; tx < 12; tx++) begin
        doppler[ch][tx]       = (1.0e3 * (tx - 5) + 50.0 * ch) / 40.92e6;
        phase_offset[ch][tx]  = 0.137 * ch + 0.071 * tx;
        track[ch][tx].known   = 0;
        pend_meas[ch][tx].valid    = 0;
        pend_profile[ch][tx].valid = 0;
        state_known[ch][tx]   = 0;
        seed_expected[ch][tx] = 0;
        sum_prompt_i[ch][tx]  = '0;
        sum_prompt_q[ch][tx]  = '0;
        sum_windows[ch][tx]   = 0;
      end
      seed_pending[ch]  = 0;
      channel_on[ch]    = 0;
      meas_records[ch]  = 0;
      profile_count[ch] = 0;
      abort_count[ch]   = 0;
      early_aborts[ch]  = 0;
    end
    for (int s = 0; s < 12; s++) begin
      slot_shadow[s] = '{0, 0, 10'd0, 0, 0, 0, 0};
      table_old[s]   = slot_shadow[s];
      table_new[s]   = slot_shadow[s];
      code_ready[s]  = 0;
    end

    // Resets from power-up
    #50;
    repeat (4) @(posedge adc_clk);
    adc_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1.3;
    core_reset_release();
    repeat (2) @(posedge axi_clk);
    #2.1;
    axi_reset_release();
    repeat (2) @(posedge clk);
    reset_done = 1;

    read_reg(REG_ID, id);
    if (id[31:16] !== 16'hBB01 || id[15:8] !== 8'h00)
      fail($sformatf("ID = %h", id));
    taps = int'(id[7:0]);
    if (taps < 16 || taps > 32 || taps % 2 != 0) begin
      fail($sformatf("ID reports %0d taps", taps));
      taps = 24;
    end
    prompt_delay = taps / 2;
  endtask

  // Slot table of a run: tx and code for each enabled slot
  task automatic write_table(input int slots [$], input int corr_start, input int corr_length,
                             input int blank_offset, input int blank_length);
    for (int s = 0; s < 12; s++) begin
      slot_cfg_t cfg;
      cfg = '{0, 0, 10'd0, 0, 0, 0, 0};
      foreach (slots[n]) begin
        if (slots[n] == s) begin
          cfg.enable       = 1;
          cfg.tx           = (s * 5 + 3) % 12;
          cfg.code         = 10'(s * 83 + 5);
          cfg.corr_start   = corr_start + 16 * s;
          cfg.corr_length  = corr_length;
          cfg.blank_start  = (blank_length > 0) ? cfg.corr_start + blank_offset : 0;
          cfg.blank_length = blank_length;
        end
      end
      write_slot(s, cfg);
      table_new[s] = cfg;
    end
  endtask

  task automatic set_ctrl(bit run, bit kf_en, int adj_ch, bit host, int adj_sl, int period);
    write_reg(REG_CTRL, {16'd0, 4'(period), 4'(adj_sl), 1'b0, host, 2'(adj_ch), 2'b00, kf_en, run});
    adj_channel = adj_ch;
    adj_slot    = adj_sl;
    adj_host    = host;
    int_period  = period;
  endtask

  // Starts frame 0 now; the signal follows the receiver's frame
  task automatic start_frames(bit kf_en, int adj_ch, bit host, int adj_sl, int period);
    write_reg(REG_FRAME_PHASE, 32'd0);
    set_ctrl(1'b1, kf_en, adj_ch, host, adj_sl, period);
    frame_origin = sample_count + 2;
    origin_of_frame.delete();
    origin_of_frame[0] = frame_origin;
    signal_on    = 1;
  endtask

  // Moves the frame index close to the end of the frame, so the next frame
  // starts soon; the loops still step their state by a full frame length.
  task automatic jump_to_frame_end(int frame);
    write_reg(REG_FRAME_PHASE, 32'(FRAME_SAMPLES - 24));
    frame_origin = sample_count + 1 - (longint'(frame) * FRAME_SAMPLES + FRAME_SAMPLES - 24);
    origin_of_frame[frame + 1] = frame_origin;
  endtask

  task automatic wait_frame_sample(int frame, int position);
    while (sample_count - frame_origin < longint'(frame) * FRAME_SAMPLES + position)
      @(posedge adc_clk);
  endtask

  // Register and counter checks common to the runs
  task automatic check_counters(bit expect_no_loss);
    logic [31:0] data;
    for (int ch = 0; ch < 4; ch++) begin
      if (!channel_on[ch]) continue;
      read_reg(ch_addr(ch, CH_MISSED), data);
      if (data[15:0] !== 16'd0) fail($sformatf("ch%0d: CH_MISSED = %0d", ch, data[15:0]));
      if (expect_no_loss) begin
        expect_reg(ch_addr(ch, CH_LOST), 32'd0, 32'hFFFF, $sformatf("ch%0d CH_LOST", ch));
        expect_reg(ch_addr(ch, CH_ABORTS), 32'd0, 32'hFFFF, $sformatf("ch%0d CH_ABORTS", ch));
      end
    end
    if (expect_no_loss) begin
      expect_reg(REG_LOST_RECORDS, 32'd0, 32'hFFFF, "LOST_RECORDS");
      expect_reg(REG_KF_LOSTMEAS, 32'(meas_lost_expected), 32'hFFFF, "KF_LOSTMEAS");
    end
  endtask

  // Host read of a channel state word
  task automatic read_state_word(input int ch, input int tx, input int word, output logic [63:0] value);
    logic [31:0] addr_value;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    write_reg(ch_addr(ch, STATE_ADDR), {25'd0, 3'(word), 4'(tx)});
    polls = 0;
    do begin
      read_reg(ch_addr(ch, STATE_ADDR), addr_value);
      polls++;
    end while (addr_value[31] && polls < 500);
    if (addr_value[31]) fail($sformatf("ch%0d: state read never completed", ch));
    if (addr_value[6:0] !== {3'(word), 4'(tx)})
      fail($sformatf("ch%0d: STATE_ADDR reads %h", ch, addr_value));
    read_reg(ch_addr(ch, STATE_LO), low);
    read_reg(ch_addr(ch, STATE_HI), high);
    value = {high, low};
  endtask

  task automatic check_state_words(int ch, int tx);
    logic [63:0] value;
    if (!state_known[ch][tx]) begin
      fail($sformatf("ch%0d tx%0d: no loop result to compare state words with", ch, tx));
      return;
    end
    for (int word = 0; word < 5; word++) begin
      logic [63:0] expected;
      read_state_word(ch, tx, word, value);
      expected = state_words[ch][tx][word];
      if (value !== expected)
        fail($sformatf("ch%0d tx%0d state word %0d = %h, loop gave %h", ch, tx, word, value, expected));
    end
  endtask

  // Windows of enabled slots that records must show, per channel
  task automatic check_record_count(int windows_per_channel, string what);
    for (int ch = 0; ch < 4; ch++) begin
      if (!channel_on[ch]) continue;
      if (meas_records[ch] != windows_per_channel)
        fail($sformatf("%s: ch%0d sent %0d measurement records, expected %0d", what, ch,
                       meas_records[ch], windows_per_channel));
      if (int_period == 0 && profile_count[ch] != windows_per_channel)
        fail($sformatf("%s: ch%0d sent %0d profiles, expected %0d", what, ch, profile_count[ch],
                       windows_per_channel));
    end
  endtask


  // =========================================================================
  // Common run steps
  // =========================================================================

  // Bench state that a core reset clears
  function automatic void forget_core_state();
    seed_epoch++;
    for (int ch = 0; ch < 4; ch++) begin
      for (int tx = 0; tx < 12; tx++) begin
        track[ch][tx].known        = 0;
        pend_meas[ch][tx].valid    = 0;
        pend_profile[ch][tx].valid = 0;
        state_known[ch][tx]        = 0;
        seed_expected[ch][tx]      = 0;
        sum_windows[ch][tx]        = 0;
        sum_prompt_i[ch][tx]       = '0;
        sum_prompt_q[ch][tx]       = '0;
      end
      seed_pending[ch]  = 0;
      channel_on[ch]    = 0;
      meas_records[ch]  = 0;
      profile_count[ch] = 0;
      abort_count[ch]   = 0;
      early_aborts[ch]  = 0;
    end
    adjust_of_frame.delete();
    loop_request.delete();
    host_adjust.delete();
    meas_arrival_cycle.delete();
    kf_queue.delete();
    engine_rank.delete();
    queue_pointer      = 0;
    meas_lost_expected = 0;
    meas_overwritten   = 0;
    kf.core_reset();
    meas_ok_count      = 0;
    state_records      = 0;
    state_record_total = 0;
    last_state_frame   = -1;
    signal_on          = 0;
    table_switch_frame = 0;
    for (int s = 0; s < 12; s++) begin
      table_old[s] = '{0, 0, 10'd0, 0, 0, 0, 0};
      table_new[s] = table_old[s];
    end
  endfunction

  // Channels, table and seeds, then frame 0
  task automatic bring_up(input int slots [$], input logic [31:0] ctrl, input bit kf_en,
                          input int adj_ch, input int adj_sl, input int period);
    for (int ch = 0; ch < 4; ch++) configure_channel(ch, ctrl, 24'd0, 32'd0);
    write_table(slots, 300, 1200, 1100, 200);
    table_old = table_new;
    seed_range(slots, 0, 0);
    start_frames(kf_en, adj_ch, 1'b0, adj_sl, period);
    fork
      seed_range(slots, 1, slots.size() - 1);
    join_none
  endtask

  task automatic wait_records(int frame, int slot);
    while (!meas_arrival_cycle.exists(frame * 16 + slot)) @(posedge clk);
  endtask

  // Compares the update count with count, or with the valid locked
  // measurements sent when count is negative
  task automatic wait_kf_count(int count);
    logic [31:0] data;
    wait_kf_idle();
    read_reg(REG_KF_STATUS, data);
    if (count < 0) count = meas_ok_count;
    if (int'(data[15:0]) != count)
      fail($sformatf("KF_STATUS counts %0d updates, expected %0d", data[15:0], count));
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================

  task automatic run_workload();
    int          slots [$];
    int          later [$];
    int          columns [$];
    logic [31:0] data;
    longint      start_cycle;
    int          update_length;
    int          wait_cycles;
    logic [1:0]  resp;
    bit          aborted;
    loop_state_t jump;
    int          seeded_tx;

    start_up();
    kf_modeled     = 1;
    tready_mode    = 1;
    tready_percent = 85;
    bready_stall   = 20;
    rready_stall   = 20;
    for (int ch = 0; ch < 4; ch++) configure_channel(ch, ctrl_word(6, 12, 4, 12), 24'd0, 32'd0);
    slots = '{0, 1, 2, 3};
    write_table(slots, 300, 1200, 1100, 200);
    table_old = table_new;
    for (int s = 0; s < 12; s++) check_slot(s);
    kf_initialize(1.0 / 64.0, 64.0, 1.0e-6, 16.0, 256.0);
    expect_reg(REG_KF_COMMIT, 32'd0, 32'h3, "KF_COMMIT after reset");
    seed_range(slots, 0, 0);
    start_frames(1'b1, 0, 1'b0, 0, 0);
    expect_reg(REG_CTRL, 32'h0000_0003, 32'h0000_FF73, "CTRL");
    seed_range(slots, 1, 1);

    // Geometry of copy 1 written while the engine runs slot 0's updates
    wait_records(0, 0);
    start_cycle   = meas_arrival_cycle[0];
    update_length = 2060;
    wait_clk(update_length / 2);
    kf_write_state(BASE_GEOM + 36 + 3 * table_new[1].tx + 0, fp(0.25));
    kf_write_state(BASE_GEOM + 36 + 3 * table_new[1].tx + 1, fp(-0.5));
    kf_write_state(BASE_GEOM + 36 + 3 * table_new[1].tx + 2, fp(0.8125));
    read_reg(REG_KF_MAXCYC, data);
    if (data[15:0] > 16'd1900 && data[15:0] < 16'd2400) update_length = int'(data[15:0]) + 8;

    // Commit in the middle of the last update of slot 0
    while (cycle_count < start_cycle + 3 * update_length + update_length / 2) @(posedge clk);
    write_reg(REG_KF_COMMIT, 32'd1);
    kf_advance(op_key(0, 0, 3));
    kf.commit();
    expect_reg(REG_KF_COMMIT, 32'h2, 32'h2, "KF_COMMIT pending during an update");
    fork
      seed_range(slots, 2, 3);
    join_none

    // Host x and P writes in the middle of slot 1's updates
    wait_records(0, 1);
    start_cycle = meas_arrival_cycle[0 * 16 + 1];
    expect_reg(REG_KF_COMMIT, 32'h1, 32'h3, "KF_COMMIT after the commit was taken");
    while (cycle_count < start_cycle + update_length + update_length / 2) @(posedge clk);
    axi_write_full(state_addr(BASE_X + 6), fp(20.5), 0, 4'hF, resp, aborted, wait_cycles);
    kf_advance(op_key(0, 1, 1));
    kf.host_state_write(BASE_X + 6, fp(20.5));
    if (resp !== OKAY || wait_cycles < 100)
      fail($sformatf("x write during an update: response %b after %0d cycles", resp, wait_cycles));
    while (cycle_count < start_cycle + 2 * update_length + update_length / 2) @(posedge clk);
    axi_write_full(cov_addr(cov_index(6, 6)), fp(300.0), 2, 4'hF, resp, aborted, wait_cycles);
    kf_advance(op_key(0, 1, 2));
    kf.host_cov_write(cov_index(6, 6), fp(300.0));
    if (resp !== OKAY || wait_cycles < 100)
      fail($sformatf("P write during an update: response %b after %0d cycles", resp, wait_cycles));

    // Seed during the loop of slot 3; frame 1 moves that transmitter to slot 0
    seeded_tx = table_new[3].tx;
    wait_frame_sample(0, 3 * SLOT_SAMPLES + table_new[3].corr_start + table_new[3].corr_length + 40);
    wait_seed_taken(1);
    jump       = seed_for(1, seeded_tx);
    jump.phase = jump.phase + {32'd70000, 32'h1234_5678};
    jump.code  = 48'sh0000_0400_A5C3;
    write_seed(1, seeded_tx, jump, 4);

    // Frame 1 uses slots 0 and 1 only
    wait_frame_sample(0, 4 * SLOT_SAMPLES);
    later = '{0, 1};
    table_old = table_new;
    write_table(later, 300, 1200, 1100, 200);
    begin
      slot_cfg_t moved;
      moved      = table_new[0];
      moved.tx   = table_old[3].tx;
      moved.code = table_old[3].code;
      write_slot(0, moved);
      table_new[0] = moved;
    end
    table_switch_frame = 1;
    check_slot(2);
    check_slot(0);

    // Channel state read between windows
    wait_frame_sample(0, 4 * SLOT_SAMPLES + 800);
    check_state_words(2, table_old[2].tx);
    wait_frame_sample(0, 4 * SLOT_SAMPLES + 1800);
    jump_to_frame_end(0);

    wait_frame_sample(1, 2 * SLOT_SAMPLES);
    columns = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int s = 0; s < 2; s++) for (int a = 0; a < 4; a++) columns.push_back(8 + 12 * a + table_new[s].tx);
    kf_compare_all(columns, "workload");

    read_reg(REG_KF_MAXCYC, data);
    $display("FIGURE update_cycles %0d", data[15:0]);
    if (data[15:0] < 16'd2003 || data[15:0] > 16'd2100)
      fail($sformatf("KF_MAXCYC = %0d, outside 2003 to 2100", data[15:0]));
    read_reg(REG_KF_HOSTWAIT, data);
    if (data[15:0] < 16'd200 || data[15:0] > 16'd2200)
      fail($sformatf("KF_HOSTWAIT = %0d after writes during updates", data[15:0]));
    read_reg(REG_FRAME_COUNT, data);
    if (data[15:0] !== 16'd1) fail($sformatf("FRAME_COUNT = %0d in frame 1", data[15:0]));
    read_reg(REG_STATUS, data);
    if (data[2:0] !== 3'b101) fail($sformatf("STATUS = %h, expected ALIGNED and ADC_RUN and idle", data));
    if (data[3] !== 1'b0) fail("STATUS.KF_CLAMP set without a clamp");
    check_counters(1);
    check_record_count(6, "workload");
    if (state_record_total != 2) fail($sformatf("%0d filter state records in two frames", state_record_total));
    if (chain_checks != 7) fail($sformatf("%0d loop results checked, expected 7", chain_checks));
    finish_run();
  endtask

  // =========================================================================
  // Run: core reset alone
  // =========================================================================

  logic [31:0] flight_data;
  logic [1:0]  flight_resp;
  bit          flight_aborted;
  bit          flight_done;

  task automatic core_reset_pulse(int hold_cycles);
    wait_clk(1);
    #2.3;
    core_reset_assert();
    wait_clk(hold_cycles);
    #1.7;
    core_reset_release();
  endtask

  // An access presented in the first AXI cycle after the reset ends
  task automatic first_access_after_core_reset(bit write);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          wait_cycles;
    if (write) begin
      axi_write_full(REG_LOST_RECORDS, 32'd0, 0, 4'hF, resp, aborted, wait_cycles);
      if (resp !== OKAY) fail($sformatf("first write after core reset answered %b", resp));
    end else begin
      axi_read_full(REG_ID, data, resp, aborted, wait_cycles);
      if (resp !== OKAY || data[31:16] !== 16'hBB01)
        fail($sformatf("first read after core reset: %h, response %b", data, resp));
    end
    if (wait_cycles > 20) fail($sformatf("first access after core reset took %0d cycles", wait_cycles));
  endtask

  task automatic run_core_reset();
    int          slots [$];
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          wait_cycles;

    start_up();
    slots = '{0, 1};

    // Read of a Kalman value in flight
    bring_up(slots, ctrl_word(6, 12, 4, 12), 1'b1, 0, 11, 0);
    wait_records(0, 0);
    wait_clk(300);
    flight_done = 0;
    fork
      begin
        axi_read_full(state_addr(300), flight_data, flight_resp, flight_aborted, wait_cycles);
        flight_done = 1;
      end
    join_none
    wait_clk(120);
    if (flight_done) fail("Kalman read answered while the engine was busy");
    @(posedge axi_clk);
    #1.0;
    fork
      core_reset_pulse(40);
    join_none
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    forget_core_state();
    first_access_after_core_reset(1'b0);
    wait (flight_done);
    if (flight_resp !== SLVERR || flight_data !== 32'd0)
      fail($sformatf("read in flight at core reset: response %b data %h", flight_resp, flight_data));
    expect_reg(REG_CTRL, 32'd0, '1, "CTRL after core reset");
    expect_reg(REG_KF_STATUS, 32'd0, 32'h7FFFF, "KF_STATUS after core reset");
    expect_reg(REG_FRAME_COUNT, 32'd0, 32'hFFFF, "FRAME_COUNT after core reset");
    expect_reg(ch_addr(2, CH_CTRL), 32'd0, '1, "CH_CTRL after core reset");
    expect_reg(SLOT_BASE, 32'd0, '1, "SLOT_TX after core reset");

    // Write of a Kalman value in flight
    bring_up(slots, ctrl_word(6, 12, 4, 12), 1'b1, 0, 11, 0);
    wait_records(0, 0);
    wait_clk(300);
    flight_done = 0;
    fork
      begin
        logic [1:0] write_resp;
        axi_write_full(state_addr(301), 32'h3F00_0000, 1, 4'hF, write_resp, flight_aborted, wait_cycles);
        flight_resp = write_resp;
        flight_done = 1;
      end
    join_none
    wait_clk(120);
    if (flight_done) fail("Kalman write answered while the engine was busy");
    fork
      core_reset_pulse(25);
    join_none
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    forget_core_state();
    first_access_after_core_reset(1'b1);
    wait (flight_done);
    if (flight_resp !== SLVERR) fail($sformatf("write in flight at core reset answered %b", flight_resp));

    // Normal operation after configuration
    bring_up(slots, ctrl_word(6, 12, 4, 12), 1'b1, 0, 11, 0);
    wait_records(0, 1);
    wait_kf_count(-1);
    read_reg(REG_STATUS, data);
    if (data[2] !== 1'b1 || data[0] !== 1'b1) fail($sformatf("STATUS = %h after core reset", data));
    check_counters(1);
    check_record_count(2, "after core reset");
    finish_run();
  endtask

  // =========================================================================
  // Run: AXI reset alone
  // =========================================================================

  task automatic axi_reset_pulse(int hold_cycles);
    #3.1;
    axi_reset_assert();
    repeat (hold_cycles) @(posedge axi_clk);
    #4.4;
    axi_reset_release();
  endtask

  task automatic run_axi_reset();
    int          slots [$];
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          wait_cycles;
    logic [31:0] old_target;

    start_up();
    slots = '{0, 1};
    bring_up(slots, ctrl_word(6, 12, 4, 12), 1'b1, 0, 11, 1);
    wait_frame_sample(0, SLOT_SAMPLES + 400);

    // AW accepted, W never sent: nothing may execute
    old_target = target[3];
    axi_acquire();
    axi_drive_point();
    s_axi_awaddr  = ch_addr(3, CH_TARGET);
    s_axi_awvalid = 1'b1;
    do @(axi_pre_edge); while (!s_axi_awready);
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    repeat (3) @(posedge axi_clk);
    axi_reset_pulse(6);
    axi_release();
    first_axi_access();
    expect_reg(ch_addr(3, CH_TARGET), old_target, '1, "CH_TARGET after a torn write");

    // Whole write accepted, reset before the response
    axi_acquire();
    axi_drive_point();
    s_axi_awaddr  = ch_addr(2, CH_TARGET);
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h5A5A_A5A5;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit aw_fire;
      bit w_fire;
      @(axi_pre_edge);
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire  = s_axi_wvalid && s_axi_wready;
      axi_drive_point();
      if (aw_fire) s_axi_awvalid = 1'b0;
      if (w_fire) s_axi_wvalid = 1'b0;
    end
    axi_reset_pulse(5);
    axi_release();
    first_axi_access();
    read_reg(ch_addr(2, CH_TARGET), data);
    if (data !== 32'h5A5A_A5A5 && data !== target[2])
      fail($sformatf("CH_TARGET = %h after a write cut by AXI reset", data));
    if (data !== target[2]) target[2] = data;

    // Read accepted, reset before the response: no response may follow
    axi_acquire();
    axi_drive_point();
    s_axi_araddr  = state_addr(12);
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    do @(axi_pre_edge); while (!s_axi_arready);
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    axi_reset_pulse(4);
    axi_release();
    s_axi_rready = 1'b1;
    repeat (3000) begin
      @(axi_pre_edge);
      if (s_axi_rvalid) begin
        fail("read response after AXI reset cleared the transfer");
        break;
      end
    end
    s_axi_rready = 1'b0;

    check_axi_release();

    // Core kept its registers and its traffic
    expect_reg(REG_CTRL, {16'd0, 4'd1, 4'd11, 4'd0, 4'd3}, '1, "CTRL after AXI reset");
    for (int s = 0; s < 3; s++) check_slot(s);
    expect_reg(ch_addr(0, CH_CTRL), ch_ctrl_value[0], '1, "CH_CTRL after AXI reset");
    wait_records(0, 1);
    wait_kf_count(-1);

    // Second frame closes the two-frame integration period
    wait_frame_sample(0, 2 * SLOT_SAMPLES + 1500);
    jump_to_frame_end(0);
    wait_records(1, 1);
    wait_clk(2000);
    check_counters(1);
    check_record_count(4, "AXI reset");
    for (int ch = 0; ch < 4; ch++)
      if (profile_count[ch] != 2) fail($sformatf("ch%0d: %0d profiles over two frames", ch, profile_count[ch]));
    finish_run();
  endtask

  // Address held valid across an AXI reset. The synchronizer releases on
  // the second axi_clk edge after the pin rises, a_run is set on the fifth
  // and the registered ARREADY on the sixth, so the read is taken on the
  // seventh edge.
  task automatic check_axi_release();
    int edges;
    axi_acquire();
    axi_drive_point();
    axi_reset_assert();
    s_axi_araddr  = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    repeat (4) @(posedge axi_clk);
    #4.4;
    axi_reset_release();
    edges = 0;
    do begin
      @(axi_pre_edge);
      edges++;
    end while (!s_axi_arready && edges < 40);
    if (edges != 7) fail($sformatf("first address after AXI reset taken on edge %0d, expected 7", edges));
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    edges = 0;
    do begin
      @(axi_pre_edge);
      edges++;
    end while (!s_axi_rvalid && edges < 100);
    if (!s_axi_rvalid || s_axi_rresp !== OKAY || s_axi_rdata[31:16] !== 16'hBB01)
      fail($sformatf("read across AXI reset: valid %b response %b data %h", s_axi_rvalid, s_axi_rresp,
                     s_axi_rdata));
    axi_drive_point();
    s_axi_rready = 1'b0;
    axi_release();
  endtask

  task automatic first_axi_access();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          wait_cycles;
    axi_read_full(REG_CTRL, data, resp, aborted, wait_cycles);
    if (resp !== OKAY || data[15:0] !== {4'(int_period), 4'(adj_slot), 1'b0, adj_host, 2'(adj_channel), 4'b0011})
      fail($sformatf("first read after AXI reset: %h, response %b", data, resp));
    if (wait_cycles > 40) fail($sformatf("first access after AXI reset took %0d cycles", wait_cycles));
  endtask

  // =========================================================================
  // Run: ADC reset alone
  // =========================================================================

  task automatic run_adc_reset();
    int          slots [$];
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          wait_cycles;
    int          frame_phase;

    start_up();
    slots = '{0, 1, 2, 4};
    check_frame_numbers = 0;
    bring_up(slots, ctrl_word(6, 12, 4, 12), 1'b1, 0, 11, 0);
    wait_frame_sample(0, SLOT_SAMPLES + 900);

    // Reset in the middle of slot 1's window; lost samples end the sample checks
    check_valid_bits = 0;
    corr_enable      = 0;
    @(posedge adc_clk);
    #5.0;
    adc_rst_n = 1'b0;
    repeat (30) @(posedge axi_clk);
    read_reg(REG_STATUS, data);
    if (data[2] !== 1'b0)
      fail($sformatf("STATUS = %h during ADC reset, ADC_RUN must be 0", data));
    @(posedge adc_clk);
    #7.0;
    adc_rst_n = 1'b1;

    // Access in the first cycle after release
    axi_read_full(REG_STATUS, data, resp, aborted, wait_cycles);
    if (resp !== OKAY)
      fail($sformatf("first read after ADC reset: %h, response %b", data, resp));
    wait_clk(100);
    expect_reg(REG_STATUS, 32'h4, 32'h5, "STATUS after ADC restart");
    expect_reg(REG_ADC_RESTARTS, 32'd1, 32'hFFFF, "ADC_RESTARTS");

    // Records of later windows are invalid until FRAME_PHASE
    wait_records(0, 1);
    wait_clk(600);
    check_valid_bits = 1;
    expect_valid     = 0;
    wait_records(0, 2);
    wait_clk(600);
    frame_phase = 4 * SLOT_SAMPLES;
    write_reg(REG_FRAME_PHASE, 32'(frame_phase));
    expect_valid = 1;
    expect_reg(REG_STATUS, 32'h5, 32'h5, "STATUS after FRAME_PHASE");
    while (meas_records[0] < 4) @(posedge clk);
    wait_kf_count(-1);
    if (meas_ok_count < 4 || meas_ok_count > 12)
      fail($sformatf("%0d valid measurements around an ADC reset", meas_ok_count));
    write_reg(REG_ADC_RESTARTS, 32'd0);
    expect_reg(REG_ADC_RESTARTS, 32'd0, 32'hFFFF, "ADC_RESTARTS after clearing");
    check_counters(1);
    finish_run();
  endtask

  // =========================================================================
  // Run: variances at and beyond the ratio bound
  // =========================================================================

  task automatic run_clamp();
    int          slots [$];
    int          columns [$];
    int          tx;
    logic [31:0] data;
    logic [31:0] expected;

    start_up();
    kf_modeled = 1;
    for (int ch = 0; ch < 4; ch++) configure_channel(ch, ctrl_word(6, 12, 4, 12), 24'd0, 32'd0);
    slots = '{0, 1};
    write_table(slots, 300, 1200, 1100, 200);
    table_old = table_new;

    // R = 2^-13, so the bound on the prior variance along a row is 8
    kf_initialize(1.0 / 8192.0, 2.0, 1.0 / 1048576.0, 0.5, 1.0);

    // x0 + dt x3 = 1 + 2^-21 + 2^-24 lies halfway between two FP32 values,
    // so step 2 of the first time update must round the tie to even.
    kf_write_state(BASE_X + 0, fp(1.0));
    kf_write_state(BASE_X + 3, 32'h3A40_0000);
    kf_write_state(BASE_NOISE + NOISE_DT, 32'h3A40_0000);

    tx = table_new[0].tx;
    kf_write_cov(8 + tx, 8 + tx, fp(8.0 - 1.0 - 0.5));
    kf_write_cov(20 + tx, 20 + tx, fp(7000.0));
    kf_write_cov(32 + tx, 32 + tx, fp(-1.0));
    kf_write_cov(44 + tx, 44 + tx, 32'h7FC0_0000);
    tx = table_new[1].tx;
    kf_write_cov(6, 8 + tx, fp(-3.0));
    kf_write_cov(20 + tx, 20 + tx, fp(48000.0));
    kf_write_cov(32 + tx, 32 + tx, fp(1.0 / 16384.0));
    kf_write_cov(44 + tx, 44 + tx, fp(5.7));

    // Host references: antenna 0 a few cycles off its phase, antenna 1 far
    // enough to rebase
    kf_write_state(BASE_REF + tx, 32'(1000 * (tx + 1) + 5));
    kf_write_state(BASE_REF + 12 + tx, 32'h4000_0000);
    seed_range(slots, 0, 0);
    start_frames(1'b1, 0, 1'b0, 11, 0);
    seed_range(slots, 1, 1);

    wait_records(0, 1);
    wait_kf_idle();
    kf_flush();
    read_reg(REG_STATUS, data);
    expected = kf.status_peek();
    if (data[3] !== (expected[16] | expected[17]))
      fail($sformatf("STATUS.KF_CLAMP = %b, model flags %b", data[3], expected[18:16]));
    if (expected[17:16] !== 2'b11) fail("the clamp cases did not reach both clamps in the model");
    if (expected[18] !== 1'b1) fail("the far reference did not rebase in the model");
    columns = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int s = 0; s < 2; s++) for (int a = 0; a < 4; a++) columns.push_back(8 + 12 * a + table_new[s].tx);
    kf_compare_all(columns, "clamp");
    expect_reg(REG_KF_STATUS, {13'd0, 3'b000, 16'(meas_ok_count)}, 32'h7FFFF, "KF_STATUS read again");
    read_reg(REG_STATUS, data);
    if (data[3] !== 1'b0) fail("STATUS.KF_CLAMP still set after KF_STATUS was read");
    finish_run();
  endtask

  // =========================================================================
  // Run: frame adjustment
  // =========================================================================

  task automatic run_adjust();
    int          slots [$];
    logic [31:0] data;
    loop_state_t s;

    start_up();
    drift_per_frame = -1.0;
    slots = '{0};
    for (int ch = 0; ch < 4; ch++) configure_channel(ch, ctrl_word(6, 12, 15, 15), 24'd0, 32'd0);
    configure_channel(3, ctrl_word(6, 12, 15, 15), 24'd0, 32'hFFFF_0000);
    write_table(slots, 300, 1200, 0, 0);
    table_old = table_new;

    // Channel 1 asks for longer frames, channel 0 for shorter ones, and
    // channel 3, one chip beyond its target, for longer ones
    for (int ch = 0; ch < 4; ch++) begin
      s = seed_for(ch, table_new[0].tx);
      if (ch == 1) s.code = -48'sh1_0000_0000;
      if (ch == 0) s.code = 48'sh1_0000_0000;
      write_seed(ch, table_new[0].tx, s);
    end
    start_frames(1'b0, 1, 1'b0, 0, 0);

    // Frame 0: the loop of channel 1 asks for +1
    wait_records(0, 0);
    wait_clk(1500);
    if (adjust_for(1) != 1) fail($sformatf("frame 1 adjustment predicted as %0d, the seed asks for +1", adjust_for(1)));
    jump_to_frame_end(0);

    // Frame 1: the host asks for -1, written on the late phase
    wait_records(1, 0);
    wait_clk(1500);
    set_ctrl(1'b1, 1'b0, 1, 1'b1, 0, 0);
    axi_in_delay = 9.0;
    write_reg(REG_FRAME_ADJ, 32'h3);
    axi_in_delay = 1.0;
    host_adjust[2]     = -1;
    adjust_of_frame[2] = -1;
    read_reg(REG_FRAME_COUNT, data);
    if (data[15:0] !== 16'd1) fail($sformatf("FRAME_COUNT = %0d in frame 1", data[15:0]));
    jump_to_frame_end(1);

    // Frame 2: the host owns the adjustment but writes none, so frame 3 keeps
    // its length although the loop of channel 1 asks for +1
    wait_records(2, 0);
    wait_clk(1500);
    adjust_of_frame[3] = 0;
    if (!loop_request.exists(2) || loop_request[2] == 0)
      fail("the loop of channel 1 made no request in frame 2, so host ownership is not shown");

    jump_to_frame_end(2);

    // Frame 3: channel 3 takes over before its window and steers frame 4
    wait_frame_sample(3, 50);
    set_ctrl(1'b1, 1'b0, 3, 1'b0, 0, 0);
    wait_records(3, 0);
    wait_clk(1500);
    if (adjust_for(4) != 1)
      fail($sformatf("frame 4 adjustment predicted as %0d, the target of channel 3 asks for +1", adjust_for(4)));
    jump_to_frame_end(3);

    // Loop state after frame 4, which is one sample longer
    wait_records(4, 0);
    wait_clk(1500);
    check_state_words(3, table_new[0].tx);
    if (chain_checks != 16) fail($sformatf("%0d loop results checked, expected 16", chain_checks));
    check_counters(1);
    check_record_count(5, "adjust");
    finish_run();
  endtask

  // =========================================================================
  // Run: AXI accesses on both core phases
  // =========================================================================

  task automatic run_phase();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          wait_cycles;
    logic [15:0] bad_addr [$];

    start_up();
    bready_stall = 30;
    rready_stall = 30;

    for (int n = 0; n < 48; n++) begin
      logic [15:0] addr;
      logic [31:0] value;
      logic [31:0] mask;
      int          ch;
      axi_in_delay = (n % 2 == 0) ? 1.0 : 9.0;
      ch    = n % 4;
      value = axi_random.next();
      case (n % 6)
        0: begin addr = ch_addr(ch, CH_TARGET);  mask = 32'hFFFF_FFFF; end
        1: begin addr = ch_addr(ch, CH_LOCKMIN); mask = 32'h00FF_FFFF; end
        2: begin addr = ch_addr(ch, CH_CTRL);    mask = 32'h0001_FFFF; end
        3: begin addr = SLOT_BASE + 16'(16 * (n % 12)) + 4; mask = 32'h0FFF_0FFF; end
        4: begin addr = SLOT_BASE + 16'(16 * (n % 12)); mask = 32'h03FF_001F; end
        default: begin addr = ch_addr(ch, SEED0_LO + 8'(4 * ((n / 6) % 6))); mask = 32'hFFFF_FFFF; end
      endcase
      if (n % 6 == 2) value[0] = 1'b0;
      axi_write_full(addr, value, n % 3, 4'hF, resp, aborted, wait_cycles);
      if (resp !== OKAY) fail($sformatf("write %h answered %b", addr, resp));
      axi_in_delay = (n % 4 < 2) ? 9.0 : 1.0;
      read_reg(addr, data);
      if (data !== (value & mask))
        fail($sformatf("register %h reads %h after writing %h (mask %h)", addr, data, value, mask));
    end

    // Every slot register holds its own bits
    begin
      logic [31:0] table_value [12][3];
      logic [31:0] table_mask [3];
      table_mask = '{32'h03FF_001F, 32'h0FFF_0FFF, 32'h0FFF_0FFF};
      for (int s = 0; s < 12; s++) begin
        for (int r = 0; r < 3; r++) begin
          table_value[s][r] = axi_random.next();
          axi_in_delay = ((s + r) % 2 == 0) ? 1.0 : 9.0;
          write_reg(SLOT_BASE + 16'(16 * s + 4 * r), table_value[s][r]);
        end
      end
      for (int s = 0; s < 12; s++) begin
        for (int r = 0; r < 3; r++) begin
          axi_in_delay = ((s + r) % 2 == 0) ? 9.0 : 1.0;
          expect_reg(SLOT_BASE + 16'(16 * s + 4 * r), table_value[s][r] & table_mask[r], '1,
                     $sformatf("slot %0d register %0d", s, r));
        end
      end
    end

    // Partial strobes are refused and change nothing
    axi_write_full(ch_addr(1, CH_TARGET), 32'h1111_2222, 0, 4'b0011, resp, aborted, wait_cycles);
    if (resp !== SLVERR) fail($sformatf("write with strobes 0011 answered %b", resp));
    read_reg(ch_addr(1, CH_TARGET), data);
    if (data === 32'h1111_2222) fail("write with partial strobes changed CH_TARGET");

    // Outside the map
    bad_addr = '{16'h0300, 16'h0900, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h4000, 16'hFFFC};
    foreach (bad_addr[n]) begin
      axi_in_delay = (n % 2 == 0) ? 9.0 : 1.0;
      axi_read_full(bad_addr[n], data, resp, aborted, wait_cycles);
      if (resp !== SLVERR) fail($sformatf("read of %h answered %b", bad_addr[n], resp));
      axi_write_full(bad_addr[n], 32'hDEAD_BEEF, n % 3, 4'hF, resp, aborted, wait_cycles);
      if (resp !== SLVERR) fail($sformatf("write to %h answered %b", bad_addr[n], resp));
    end

    // Unused channel address and read-only registers
    expect_reg(ch_addr(2, 8'h18), 32'd0, '1, "unused channel address");
    write_reg(ch_addr(2, CH_MISSED), 32'h0000_1234);
    expect_reg(ch_addr(2, CH_MISSED), 32'd0, '1, "CH_MISSED after a write");
    expect_reg(REG_STATUS, 32'd0, 32'h2, "STATUS idle");
    expect_reg(REG_KF_COMMIT, 32'd0, 32'h3, "KF_COMMIT");

    // Kalman windows on both phases
    for (int n = 0; n < 8; n++) begin
      logic [31:0] value;
      value = axi_random.next();
      axi_in_delay = (n % 2 == 0) ? 1.0 : 9.0;
      write_reg(n < 4 ? state_addr(320 + n) : cov_addr(1500 + n), value);
      axi_in_delay = (n % 2 == 0) ? 9.0 : 1.0;
      expect_reg(n < 4 ? state_addr(320 + n) : cov_addr(1500 + n), value, '1, "Kalman value");
    end

    // Control and one-shot registers
    for (int n = 0; n < 4; n++) begin
      logic [31:0] value;
      axi_in_delay = (n % 2 == 0) ? 1.0 : 9.0;
      value = {16'd0, 4'(n + 1), 4'(n * 3), 1'b0, 1'(n), 2'(n), 2'b00, 2'b00};
      write_reg(REG_CTRL, value);
      axi_in_delay = (n % 2 == 0) ? 9.0 : 1.0;
      expect_reg(REG_CTRL, value, '1, "CTRL");
    end
    write_reg(REG_LOST_RECORDS, 32'd0);
    expect_reg(REG_LOST_RECORDS, 32'd0, '1, "LOST_RECORDS");
    expect_reg(REG_FRAME_COUNT, 32'd0, '1, "FRAME_COUNT without RUN");
    check_counters(1);
    finish_run();
  endtask

  // =========================================================================
  // Run: stream stall
  // =========================================================================

  task automatic run_stall();
    int          slots [$];
    logic [31:0] data;
    logic [31:0] count_before;
    int          lost [4];
    int          lost_total;

    start_up();
    allow_gaps          = 1;
    check_frame_numbers = 0;
    slots = '{0, 1};
    bring_up(slots, ctrl_word(6, 12, 4, 12), 1'b1, 0, 11, 0);

    // Stall from channel 1's first record after slot 0's window to past slot
    // 1's next window. Channel 0's profile of slot 1 then never starts, and
    // leaves as its own header and an abort word.
    wait_frame_sample(0, table_new[0].corr_start + table_new[0].corr_length - 20);
    stall_channel = 1;
    wait (tready_mode == 2);
    wait_frame_sample(0, 2 * SLOT_SAMPLES + 1500);
    read_reg(REG_KF_STATUS, count_before);
    jump_to_frame_end(0);
    wait_frame_sample(1, SLOT_SAMPLES + table_new[1].corr_start + table_new[1].corr_length + 2500);
    read_reg(REG_KF_STATUS, data);
    if (data[15:0] <= count_before[15:0])
      fail($sformatf("filter updates stopped during a stall: %0d then %0d", count_before[15:0], data[15:0]));
    read_reg(REG_LOST_RECORDS, data);
    if (data[15:0] == 16'd0) fail("LOST_RECORDS = 0 during a long stall");
    tready_mode = 0;

    wait_frame_sample(1, 2 * SLOT_SAMPLES + 1500);
    wait_kf_count(4 * 4);
    lost_total = 0;
    for (int ch = 0; ch < 4; ch++) begin
      read_reg(ch_addr(ch, CH_LOST), data);
      lost[ch] = int'(data[15:0]);
      lost_total += lost[ch];
      if (meas_records[ch] + lost[ch] != 4)
        fail($sformatf("ch%0d: %0d records sent and %0d lost for 4 windows", ch, meas_records[ch], lost[ch]));
      read_reg(ch_addr(ch, CH_ABORTS), data);
      if (int'(data[15:0]) != abort_count[ch] || abort_count[ch] == 0)
        fail($sformatf("ch%0d: CH_ABORTS = %0d, %0d abort words seen", ch, data[15:0], abort_count[ch]));
    end
    if (early_aborts[0] == 0) fail("no profile of ch0 was cut before its first word");
    expect_reg(REG_LOST_RECORDS, 32'(lost_total), 32'hFFFF, "LOST_RECORDS");
    expect_reg(REG_KF_LOSTMEAS, 32'd0, 32'hFFFF, "KF_LOSTMEAS");
    write_reg(REG_LOST_RECORDS, 32'd0);
    expect_reg(REG_LOST_RECORDS, 32'd0, 32'hFFFF, "LOST_RECORDS after clearing");
    if (state_record_total != 2) fail($sformatf("%0d filter state records after a stall", state_record_total));
    finish_run();
  endtask


  // =========================================================================
  // Run: KF_STATUS reads against the rebase flag
  // =========================================================================

  // Reference of every antenna for the transmitters of slots, far from the
  // seeded phases, so that each first update of a pair rebases
  task automatic set_far_references(input int slots [$]);
    foreach (slots[n])
      for (int a = 0; a < 4; a++)
        write_reg(state_addr(BASE_REF + 12 * a + table_new[slots[n]].tx), 32'h4000_0000 + 32'(n));
  endtask

  // Reads KF_STATUS back to back, with gaps of up to three AXI cycles, until
  // the update count reaches last. A rebase flag is set early in each
  // update, so some read taken while the count still shows the previous
  // update must report it.
  task automatic poll_status(input int last, ref bit flagged [64]);
    logic [31:0] data;
    longint      limit;
    limit = cycle_count + 60_000;
    do begin
      read_reg(REG_KF_STATUS, data);
      if (data[18] && data[15:0] < 16'd64) flagged[data[15:0]] = 1;
      repeat (junk_random.range(0, 3)) @(posedge axi_clk);
    end while (int'(data[15:0]) < last && cycle_count < limit);
    if (int'(data[15:0]) < last) fail($sformatf("KF_STATUS counts %0d updates, expected %0d", data[15:0], last));
  endtask

  task automatic run_status_race();
    int slots [$];
    bit flagged [64];

    start_up();
    slots = '{0, 1};
    check_frame_numbers = 0;
    foreach (flagged[n]) flagged[n] = 0;
    write_table(slots, 300, 1200, 1100, 200);
    set_far_references(slots);
    bring_up(slots, ctrl_word(6, 12, 4, 12), 1'b1, 0, 11, 0);
    poll_status(8, flagged);

    // Second frame with the references moved away again
    set_far_references(slots);
    jump_to_frame_end(0);
    poll_status(16, flagged);

    for (int n = 0; n < 16; n++)
      if (!flagged[n]) fail($sformatf("rebase of update %0d never reported by KF_STATUS", n + 1));
    if (meas_ok_count != 16) fail($sformatf("%0d valid locked measurements, expected 16", meas_ok_count));
    finish_run();
  endtask

  // =========================================================================
  // Run: measurements lost between close windows
  // =========================================================================

  // Moves the frame index to position within the current frame
  task automatic jump_within_frame(int frame, int position);
    write_reg(REG_FRAME_PHASE, 32'(position));
    frame_origin = sample_count + 1 - (longint'(frame) * FRAME_SAMPLES + position);
    origin_of_frame[frame] = frame_origin;
  endtask

  task automatic run_lostmeas();
    int          slots [$];
    int          columns [$];
    slot_cfg_t   cfg;

    start_up();
    kf_modeled = 1;
    for (int ch = 0; ch < 4; ch++) configure_channel(ch, ctrl_word(6, 12, 4, 12), 24'd0, 32'd0);

    // Slot 3's window ends at offset 3,345 and slot 4's at offset 99, 164
    // samples or 533 cycles apart. Slot 4 holds transmitter 4, which no
    // other run uses.
    slots = '{3, 4};
    for (int s = 0; s < 12; s++) begin
      cfg = '{0, 0, 10'd0, 0, 0, 0, 0};
      if (s == 3) cfg = '{1, 6, 10'd254, 2745, 600, 0, 0};
      if (s == 4) cfg = '{1, 4, 10'd337, 3, 96, 0, 0};
      write_slot(s, cfg);
      table_new[s] = cfg;
    end
    table_old = table_new;
    kf_initialize(1.0 / 64.0, 64.0, 1.0e-6, 16.0, 256.0);
    plan_frames(0, 0);
    if (meas_lost_expected == 0) fail("the slot table loses no measurement");

    // Frame 0 from shortly before slot 3's window
    seed_range(slots, 0, 0);
    start_frames(1'b1, 0, 1'b0, 11, 0);
    fork
      seed_range(slots, 1, 1);
    join_none
    jump_within_frame(0, 3 * SLOT_SAMPLES + 2400);
    wait_records(0, 4);
    wait_kf_idle();
    expect_reg(REG_KF_LOSTMEAS, 32'(meas_lost_expected), '1, "KF_LOSTMEAS after frame 0");
    expect_reg(REG_KF_LOSTMEAS, 32'(meas_lost_expected), '1, "KF_LOSTMEAS read again");
    check_record_count(2, "frame 0");

    // Frame 1 starts with the round-robin pointer moved on
    jump_to_frame_end(0);
    wait_frame_sample(1, 100);
    jump_within_frame(1, 3 * SLOT_SAMPLES + 2400);
    plan_frames(1, 1);
    wait_records(1, 4);
    columns = '{0, 1, 2, 3, 4, 5, 6, 7};
    foreach (slots[n]) for (int a = 0; a < 4; a++) columns.push_back(8 + 12 * a + table_new[slots[n]].tx);
    kf_compare_all(columns, "lostmeas");
    if (meas_overwritten != meas_lost_expected)
      fail($sformatf("%0d measurements on the stream were planned as lost, expected %0d", meas_overwritten,
                     meas_lost_expected));
    expect_reg(REG_KF_LOSTMEAS, 32'(meas_lost_expected), '1, "KF_LOSTMEAS after frame 1");
    check_counters(1);
    check_record_count(4, "lostmeas");
    if (state_record_total != 2) fail($sformatf("%0d filter state records in two frames", state_record_total));
    if (chain_checks != 8) fail($sformatf("%0d loop results checked, expected 8", chain_checks));
    finish_run();
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  initial begin
    #0.01;
    case (test_name)
      "workload":    run_workload();
      "core_reset":  run_core_reset();
      "axi_reset":   run_axi_reset();
      "adc_reset":   run_adc_reset();
      "clamp":       run_clamp();
      "adjust":      run_adjust();
      "phase":       run_phase();
      "stall":       run_stall();
      "status_race": run_status_race();
      "lostmeas":    run_lostmeas();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
