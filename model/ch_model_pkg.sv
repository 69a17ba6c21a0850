// ===========================================================================
// ch_model_pkg.sv : bit-exact reference of the correlation channel
// ===========================================================================

package ch_model_pkg;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int TAPS         = 16;
  localparam int PROMPT       = TAPS / 2;
  localparam int EARLY        = TAPS / 2 - 2;
  localparam int LATE         = TAPS / 2 + 2;
  localparam int PROFILE_LEN  = 1 + 2 * TAPS;
  localparam int MEAS_LEN     = 8;
  localparam int TX_COUNT     = 12;
  localparam int STATE_WORDS  = 5;
  localparam int FRAME_NOM    = 40920;
  localparam int SLOT_LEN     = 3410;
  localparam int RATE_NOM     = 1 << 30;
  localparam int ADJUST_BAND  = 1 << 14;

  localparam logic [3:0] TYPE_MEAS    = 4'd1;
  localparam logic [3:0] TYPE_PROFILE = 4'd2;
  localparam logic [3:0] TYPE_ABORT   = 4'd15;

  // Channel window offsets
  localparam logic [7:0] A_CTRL        = 8'h00;
  localparam logic [7:0] A_LOCKMIN     = 8'h04;
  localparam logic [7:0] A_TARGET      = 8'h08;
  localparam logic [7:0] A_MISSED      = 8'h0C;
  localparam logic [7:0] A_LOST        = 8'h10;
  localparam logic [7:0] A_ABORTS      = 8'h14;
  localparam logic [7:0] A_SEED0_LO    = 8'h20;
  localparam logic [7:0] A_SEED0_HI    = 8'h24;
  localparam logic [7:0] A_SEED1_LO    = 8'h28;
  localparam logic [7:0] A_SEED1_HI    = 8'h2C;
  localparam logic [7:0] A_SEED2_LO    = 8'h30;
  localparam logic [7:0] A_SEED2_HI    = 8'h34;
  localparam logic [7:0] A_SEED_COMMIT = 8'h38;
  localparam logic [7:0] A_STATE_ADDR  = 8'h40;
  localparam logic [7:0] A_STATE_LO    = 8'h44;
  localparam logic [7:0] A_STATE_HI    = 8'h48;

  // Mixer table, indexed by phi[31:28]
  localparam int MIX_C [16] = '{ 7,  6,  4,  1, -1, -4, -6, -7,
                                -7, -6, -4, -1,  1,  4,  6,  7};
  localparam int MIX_S [16] = '{ 1,  4,  6,  7,  7,  6,  4,  1,
                                -1, -4, -6, -7, -7, -6, -4, -1};

  // Vectoring angles, 2^32 = one turn
  localparam logic [31:0] ATAN [16] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331,  32'd21354465,  32'd10679838,  32'd5340245,
    32'd2670163,   32'd1335087,   32'd667544,    32'd333772,
    32'd166886,    32'd83443,     32'd41722,     32'd20861};

  // =========================================================================
  // Types
  // =========================================================================

  typedef struct packed {
    logic [31:0] phi;
    logic [31:0] phi_int;
    logic [31:0] f;
    logic [47:0] p;
    logic [31:0] r;
    logic [3:0]  count;
    logic        lock;
  } loop_state_t;

  typedef struct packed {
    logic [3:0]  tx;
    logic [9:0]  code;
    logic [3:0]  slot;
    logic [15:0] s0;
    logic [1:0]  adj;
    logic [15:0] frame_number;
    logic        frame_valid;
    logic [3:0]  int_period;
  } window_t;

  typedef struct packed {
    logic        en;
    logic [3:0]  k1;
    logic [3:0]  k2;
    logic [3:0]  kc;
    logic [3:0]  kr;
  } loop_gain_t;

  // =========================================================================
  // Word helpers
  // =========================================================================

  function automatic logic [31:0] sext20(logic [19:0] v);
    return {{12{v[19]}}, v};
  endfunction

  function automatic logic [31:0] sext24(logic [23:0] v);
    return {{8{v[23]}}, v};
  endfunction

  function automatic logic [31:0] header(logic [3:0] kind, logic [3:0] tx, logic [3:0] slot,
                                         logic valid, logic lock, logic [15:0] frame_number);
    return {kind, 2'b00, tx, slot, valid, lock, frame_number};
  endfunction

  function automatic logic [63:0] state_word(loop_state_t s, int index);
    case (index)
      0:       return {s.phi, s.f};
      1:       return {s.phi_int, s.p[47:16]};
      default: return {s.r, s.p[15:0], 7'd0, s.lock, 4'd0, s.count};
    endcase
  endfunction

  function automatic loop_state_t state_from_words(logic [63:0] w0, logic [63:0] w1,
                                                   logic [63:0] w2);
    loop_state_t s;
    s.phi     = w0[63:32];
    s.f       = w0[31:0];
    s.phi_int = w1[63:32];
    s.p       = {w1[31:0], w2[31:16]};
    s.r       = w2[63:32];
    s.count   = w2[3:0];
    s.lock    = w2[8];
    return s;
  endfunction

  function automatic loop_gain_t gains_from_ctrl(logic [31:0] ctrl);
    loop_gain_t g;
    g.en = ctrl[0];
    g.k1 = ctrl[4:1];
    g.k2 = ctrl[8:5];
    g.kc = ctrl[12:9];
    g.kr = ctrl[16:13];
    return g;
  endfunction

  // Right shift rounded toward zero
  function automatic longint shift_toward_zero(longint value, int bits);
    return (value < 0) ? -((-value) >>> bits) : (value >>> bits);
  endfunction

  // =========================================================================
  // Vectoring
  // =========================================================================

  function automatic void cordic(input logic signed [19:0] x_in, input logic signed [19:0] y_in,
                                 output logic [31:0] angle, output logic [31:0] magnitude);
    logic signed [31:0] x;
    logic signed [31:0] y;
    logic signed [31:0] z;
    logic signed [31:0] x_old;
    logic signed [31:0] y_old;

    x = x_in;
    y = y_in;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32'h8000_0000;
    end

    for (int i = 0; i < 16; i++) begin
      x_old = x;
      y_old = y;
      if (y_old >= 0) begin
        x = x_old + (y_old >>> i);
        y = y_old - (x_old >>> i);
        z = z + ATAN[i];
      end else begin
        x = x_old - (y_old >>> i);
        y = y_old + (x_old >>> i);
        z = z - ATAN[i];
      end
    end

    angle     = z;
    magnitude = x;
  endfunction

  // =========================================================================
  // Code generator
  // =========================================================================

  // Bit i holds stage i + 1
  function automatic logic [9:0] g1_step(logic [9:0] g1);
    return {g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic [9:0] g2_step(logic [9:0] g2);
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  endfunction

  // Chip bits 0 to count-1 of a code selector
  function automatic void code_chips(input logic [9:0] code, input int count, ref bit chips[]);
    logic [9:0] g1;
    logic [9:0] g2;

    chips = new[count];
    g1 = 10'h3FF;
    g2 = code;
    for (int n = 0; n < count; n++) begin
      chips[n] = g1[9] ^ g2[9];
      g1 = g1_step(g1);
      g2 = g2_step(g2);
    end
  endfunction

  // =========================================================================
  // Channel model
  // =========================================================================

  class ch_model;

    // Configuration registers
    logic [31:0] ctrl;
    logic [23:0] lockmin;
    logic [31:0] target;
    logic [63:0] seed [3];
    logic [3:0]  seed_tx;
    bit          seed_pending;

    // Memories
    logic [63:0] state_mem [TX_COUNT][STATE_WORDS];
    bit          state_known [TX_COUNT];
    logic [23:0] sum_i [TX_COUNT][TAPS];
    logic [23:0] sum_q [TX_COUNT][TAPS];

    // Window in progress
    window_t     win;
    loop_state_t start;
    bit          chip_started;
    logic [15:0] chip_last;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [31:0] phi;
    logic [47:0] code_phase;
    bit          stage_valid [TAPS];
    bit          stage_chip [TAPS];
    logic [19:0] acc_i [TAPS];
    logic [19:0] acc_q [TAPS];
    logic [15:0] corr_count;
    logic [15:0] blank_count;

    // Results of the last window
    logic [31:0] meas_record [MEAS_LEN];
    logic [31:0] profile [PROFILE_LEN];
    bit          profile_due;
    logic [63:0] meas_phase;
    logic        meas_ok;
    logic [1:0]  adj_req;
    logic        lock;
    logic [31:0] e_phi;
    logic [31:0] amplitude;
    logic [31:0] e_tau;

    function new();
      reset();
      for (int j = 0; j < TX_COUNT; j++) begin
        state_known[j] = 0;
        for (int w = 0; w < STATE_WORDS; w++)
          state_mem[j][w] = '0;
        for (int k = 0; k < TAPS; k++) begin
          sum_i[j][k] = '0;
          sum_q[j][k] = '0;
        end
      end
    endfunction

    // Registers return to zero, memories keep contents that are no longer valid
    function void reset();
      ctrl         = '0;
      lockmin      = '0;
      target       = '0;
      seed_tx      = '0;
      seed_pending = 0;
      for (int i = 0; i < 3; i++)
        seed[i] = '0;
      for (int j = 0; j < TX_COUNT; j++)
        state_known[j] = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Register writes and expected read values
    // -----------------------------------------------------------------------

    function void write(logic [7:0] addr, logic [31:0] data);
      case (addr)
        A_CTRL:        ctrl           = {15'd0, data[16:0]};
        A_LOCKMIN:     lockmin        = data[23:0];
        A_TARGET:      target         = data;
        A_SEED0_LO:    seed[0][31:0]  = data;
        A_SEED0_HI:    seed[0][63:32] = data;
        A_SEED1_LO:    seed[1][31:0]  = data;
        A_SEED1_HI:    seed[1][63:32] = data;
        A_SEED2_LO:    seed[2][31:0]  = data;
        A_SEED2_HI:    seed[2][63:32] = data;
        A_SEED_COMMIT: begin
          seed_tx      = data[3:0];
          seed_pending = 1;
        end
        default: ;
      endcase
    endfunction

    // Counters, STATE_* and SEED_COMMIT are answered by the bench
    function logic [31:0] read_plain(logic [7:0] addr);
      case (addr)
        A_CTRL:        return ctrl;
        A_LOCKMIN:     return {8'd0, lockmin};
        A_TARGET:      return target;
        A_SEED0_LO:    return seed[0][31:0];
        A_SEED0_HI:    return seed[0][63:32];
        A_SEED1_LO:    return seed[1][31:0];
        A_SEED1_HI:    return seed[1][63:32];
        A_SEED2_LO:    return seed[2][31:0];
        A_SEED2_HI:    return seed[2][63:32];
        A_SEED_COMMIT: return {seed_pending, 27'd0, seed_tx};
        default:       return '0;
      endcase
    endfunction

    // -----------------------------------------------------------------------
    // State load at the first sample
    // -----------------------------------------------------------------------

    function bit begin_window(window_t w);
      bit seeded;

      win    = w;
      seeded = seed_pending && (seed_tx == w.tx);
      if (seeded) begin
        start        = state_from_words(seed[0], seed[1], seed[2]);
        seed_pending = 0;
        state_known[w.tx] = 1;
      end else begin
        start = state_from_words(state_mem[w.tx][0], state_mem[w.tx][1], state_mem[w.tx][2]);
      end

      phi          = start.phi;
      code_phase   = start.p;
      g1           = 10'h3FF;
      g2           = w.code;
      chip_started = 0;
      chip_last    = '0;
      corr_count   = '0;
      blank_count  = '0;
      for (int k = 0; k < TAPS; k++) begin
        stage_valid[k] = 0;
        stage_chip[k]  = 0;
        acc_i[k]       = '0;
        acc_q[k]       = '0;
      end
      return state_known[w.tx];
    endfunction

    // -----------------------------------------------------------------------
    // One sample of the window
    // -----------------------------------------------------------------------

    function void add_sample(logic [7:0] data, logic blank);
      logic signed [3:0]  sample_i;
      logic signed [3:0]  sample_q;
      logic [3:0]         q;
      int                 mixed_i;
      int                 mixed_q;
      logic signed [15:0] n;

      // Mixer
      sample_i = data[7:4];
      sample_q = data[3:0];
      q = phi[31:28];
      mixed_i = int'(sample_i) * MIX_C[q] + int'(sample_q) * MIX_S[q];
      mixed_q = int'(sample_q) * MIX_C[q] - int'(sample_i) * MIX_S[q];
      if (blank) begin
        mixed_i = 0;
        mixed_q = 0;
        blank_count = blank_count + 1'b1;
      end else begin
        corr_count = corr_count + 1'b1;
      end
      phi = phi + start.f;

      // Delay line
      for (int k = TAPS - 1; k > 0; k--) begin
        stage_valid[k] = stage_valid[k-1];
        stage_chip[k]  = stage_chip[k-1];
      end

      // Code NCO and generator
      n = code_phase[47:32];
      if (n >= 0) begin
        if (chip_started && (n > $signed(chip_last))) begin
          g1 = g1_step(g1);
          g2 = g2_step(g2);
        end
        chip_started  = 1;
        stage_valid[0] = 1;
        stage_chip[0]  = g1[9] ^ g2[9];
      end else begin
        stage_valid[0] = 0;
        stage_chip[0]  = 0;
      end
      chip_last  = n;
      code_phase = code_phase + {16'd0, start.r};

      // Correlator
      for (int k = 0; k < TAPS; k++) begin
        if (stage_valid[k]) begin
          if (stage_chip[k]) begin
            acc_i[k] = acc_i[k] - 20'(mixed_i);
            acc_q[k] = acc_q[k] - 20'(mixed_q);
          end else begin
            acc_i[k] = acc_i[k] + 20'(mixed_i);
            acc_q[k] = acc_q[k] + 20'(mixed_q);
          end
        end
      end
    endfunction

    // -----------------------------------------------------------------------
    // Dump and loop at the last sample
    // -----------------------------------------------------------------------

    function void end_window();
      int          count;
      loop_gain_t  gain;
      logic [31:0] mag_early;
      logic [31:0] mag_late;
      logic [31:0] unused_angle;
      longint      sum_el;
      longint      diff_el;
      logic signed [31:0] df;
      logic signed [31:0] dphi;
      longint      dp;
      longint      dr;
      logic [31:0] f_new;
      logic [31:0] r_new;
      logic [47:0] p_new;
      logic [63:0] phase0;
      logic [63:0] phase_new;
      logic [63:0] product;
      longint      frame_len;
      longint      d;
      longint      t;
      logic [31:0] profile_header;

      // Dump
      count = start.count;
      for (int k = 0; k < TAPS; k++) begin
        if (count == 0) begin
          sum_i[win.tx][k] = {{4{acc_i[k][19]}}, acc_i[k]};
          sum_q[win.tx][k] = {{4{acc_q[k][19]}}, acc_q[k]};
        end else begin
          sum_i[win.tx][k] = sum_i[win.tx][k] + {{4{acc_i[k][19]}}, acc_i[k]};
          sum_q[win.tx][k] = sum_q[win.tx][k] + {{4{acc_q[k][19]}}, acc_q[k]};
        end
      end
      count = count + 1;
      profile_due = (count == int'(win.int_period) + 1);
      if (profile_due)
        count = 0;

      // The profile is sent before the loop of this window ends, so it
      // carries the lock of the state loaded at the window start.
      profile_header = header(TYPE_PROFILE, win.tx, win.slot, win.frame_valid, start.lock,
                              win.frame_number);
      profile[0] = profile_header;
      for (int k = 0; k < TAPS; k++) begin
        profile[1 + 2 * k] = sext24(sum_i[win.tx][k]);
        profile[2 + 2 * k] = sext24(sum_q[win.tx][k]);
      end

      // Discriminators
      cordic(acc_i[PROMPT], acc_q[PROMPT], e_phi, amplitude);
      cordic(acc_i[EARLY], acc_q[EARLY], unused_angle, mag_early);
      cordic(acc_i[LATE], acc_q[LATE], unused_angle, mag_late);
      sum_el  = longint'(mag_early) + longint'(mag_late);
      diff_el = longint'(mag_early) - longint'(mag_late);
      if (sum_el == 0)
        e_tau = '0;
      else
        e_tau = 32'((diff_el * 32768) / sum_el);
      lock = (amplitude >= {8'd0, lockmin});

      // Measurement
      phase0  = {start.phi_int, start.phi};
      product = 64'(longint'($signed(start.f)) * longint'({16'd0, win.s0}));
      meas_phase = phase0 + {{32{e_phi[31]}}, e_phi} - product;
      meas_ok    = lock && win.frame_valid;

      // Update
      gain = gains_from_ctrl(ctrl);
      if (lock) begin
        df   = $signed(e_phi) >>> gain.k2;
        dphi = $signed(e_phi) >>> gain.k1;
        dp   = shift_toward_zero(longint'($signed(e_tau)) * 65536, int'(gain.kc));
        dr   = shift_toward_zero(longint'($signed(e_tau)), int'(gain.kr));
      end else begin
        df   = '0;
        dphi = '0;
        dp   = '0;
        dr   = '0;
      end
      f_new     = start.f + df;
      r_new     = start.r + 32'(dr);
      frame_len = longint'(FRAME_NOM) + longint'($signed(win.adj));
      phase_new = phase0 + {{32{dphi[31]}}, dphi} + 64'(longint'($signed(f_new)) * frame_len);
      p_new     = start.p + 48'(dp) + 48'(longint'(FRAME_NOM) * (longint'(r_new) - RATE_NOM))
                + 48'(longint'($signed(win.adj)) * RATE_NOM);

      // Adjustment request
      d = -longint'($signed(p_new[47:16]));
      t = longint'($signed(target));
      if (d > t + ADJUST_BAND)
        adj_req = 2'b01;
      else if (d < t - ADJUST_BAND)
        adj_req = 2'b11;
      else
        adj_req = 2'b00;

      // Measurement record
      meas_record[0] = header(TYPE_MEAS, win.tx, win.slot, win.frame_valid, lock, win.frame_number);
      meas_record[1] = meas_phase[63:32];
      meas_record[2] = meas_phase[31:0];
      meas_record[3] = start.p[47:16];
      meas_record[4] = sext20(acc_i[PROMPT]);
      meas_record[5] = sext20(acc_q[PROMPT]);
      meas_record[6] = {corr_count, blank_count};
      meas_record[7] = start.f;

      // Write-back
      state_mem[win.tx][0] = {phase_new[31:0], f_new};
      state_mem[win.tx][1] = {phase_new[63:32], p_new[47:16]};
      state_mem[win.tx][2] = {r_new, p_new[15:0], 7'd0, lock, 4'd0, 4'(count)};
      state_mem[win.tx][3] = {sext20(acc_i[PROMPT]), sext20(acc_q[PROMPT])};
      state_mem[win.tx][4] = {amplitude, e_phi};
    endfunction

  endclass

endpackage
