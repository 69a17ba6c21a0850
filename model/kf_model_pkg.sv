// ===========================================================================
// kf_model_pkg.sv : Kalman engine reference model
// ===========================================================================

package kf_model_pkg;

  import fp32_model_pkg::*;

  // =========================================================================
  // Memory map
  // =========================================================================

  localparam int STATES     = 56;
  localparam int COV_VALUES = 1596;

  localparam int BASE_X     = 0;
  localparam int BASE_U     = 56;
  localparam int BASE_K     = 112;
  localparam int BASE_GEOM  = 168;
  localparam int BASE_NOISE = 240;
  localparam int BASE_REF   = 256;

  localparam int NOISE_R       = 0;
  localparam int NOISE_Q_VEL   = 1;
  localparam int NOISE_Q_BIAS  = 2;
  localparam int NOISE_Q_DRIFT = 3;
  localparam int NOISE_Q_AMB   = 4;
  localparam int NOISE_FLOOR   = 5;
  localparam int NOISE_DT      = 6;

  function automatic int cov_index(int i, int k);
    int row;
    int column;
    row    = (i <= k) ? i : k;
    column = (i <= k) ? k : i;
    return row * (111 - row) / 2 + column;
  endfunction

  // =========================================================================
  // Engine model
  // =========================================================================

  class kf_model;

    // Memories, kept over a core reset
    logic [31:0] smem [512];
    logic [31:0] cov  [COV_VALUES];

    // Registers, cleared by a core reset
    bit          ref_set [48];
    bit          copy_sel;
    bit          commit_pending;
    int unsigned update_count;
    bit          record_clamp_s;
    bit          record_clamp_floor;
    bit          record_rebase;
    bit          status_clamp_s;
    bit          status_clamp_floor;
    bit          status_rebase;

    // Copy sampled at the start of the running operation
    int          active_copy;

    function new();
      foreach (smem[n]) smem[n] = '0;
      foreach (cov[n]) cov[n] = '0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (ref_set[n]) ref_set[n] = 0;
      copy_sel           = 0;
      commit_pending     = 0;
      update_count       = 0;
      record_clamp_s     = 0;
      record_clamp_floor = 0;
      record_rebase      = 0;
      status_clamp_s     = 0;
      status_clamp_floor = 0;
      status_rebase      = 0;
      active_copy        = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Host accesses
    // -----------------------------------------------------------------------

    function void host_state_write(int n, logic [31:0] value);
      smem[n] = value;
      if (n >= BASE_REF && n < BASE_REF + 48) ref_set[n - BASE_REF] = 1;
    endfunction

    function logic [31:0] host_state_read(int n);
      return smem[n];
    endfunction

    function void host_cov_write(int n, logic [31:0] value);
      cov[n] = value;
    endfunction

    function logic [31:0] host_cov_read(int n);
      return cov[n];
    endfunction

    function void commit();
      commit_pending = 1;
    endfunction

    function logic [31:0] commit_register();
      return {30'd0, commit_pending, copy_sel};
    endfunction

    // KF_STATUS read value; the read clears the sticky flags
    function logic [31:0] status_read();
      logic [31:0] value;
      value = {13'd0, status_rebase, status_clamp_floor, status_clamp_s, update_count[15:0]};
      status_clamp_s     = 0;
      status_clamp_floor = 0;
      status_rebase      = 0;
      return value;
    endfunction

    function logic [31:0] status_peek();
      return {13'd0, status_rebase, status_clamp_floor, status_clamp_s, update_count[15:0]};
    endfunction

    // -----------------------------------------------------------------------
    // Element access
    // -----------------------------------------------------------------------

    function logic [31:0] p_get(int i, int k);
      return cov[cov_index(i, k)];
    endfunction

    function void p_set(int i, int k, logic [31:0] value);
      cov[cov_index(i, k)] = value;
    endfunction

    function logic [31:0] noise(int field);
      return smem[BASE_NOISE + 8 * active_copy + field];
    endfunction

    function logic [31:0] geometry(int tx, int axis);
      return smem[BASE_GEOM + 36 * active_copy + 3 * tx + axis];
    endfunction

    // Start of every operation
    function void operation_start();
      if (commit_pending) begin
        copy_sel       = ~copy_sel;
        commit_pending = 0;
      end
      active_copy = copy_sel;
    endfunction

    function void flag_clamp_s();
      record_clamp_s = 1;
      status_clamp_s = 1;
    endfunction

    function void flag_clamp_floor();
      record_clamp_floor = 1;
      status_clamp_floor = 1;
    endfunction

    function void flag_rebase();
      record_rebase = 1;
      status_rebase = 1;
    endfunction

    // -----------------------------------------------------------------------
    // Measurement update
    // -----------------------------------------------------------------------

    // Returns 1 when an update ran; a measurement without meas_ok is dropped
    function bit measurement(int antenna, int tx, logic [63:0] phase, bit ok);
      int               slot;
      int               column [5];
      logic [31:0]      h      [5];
      logic [31:0]      u      [STATES];
      logic [31:0]      gain   [STATES];
      logic [31:0]      sum_s;
      logic [31:0]      resid;
      logic [31:0]      r_noise;
      logic [31:0]      recip;
      logic [31:0]      step;
      logic [31:0]      g;
      logic [31:0]      z;
      logic [31:0]      floor_value;
      logic signed [63:0] d;
      logic signed [31:0] d_int;
      logic [7:0]       seed_exponent;
      logic [7:0]       seed_mantissa;

      if (!ok) return 0;
      operation_start();

      // Measurement conversion
      slot = 12 * antenna + tx;
      if (!ref_set[slot]) begin
        smem[BASE_REF + slot] = phase[63:32];
        ref_set[slot] = 1;
      end
      d     = signed'(phase - {smem[BASE_REF + slot], 32'd0});
      d_int = d[63:32];
      if (d_int >= 32768 || d_int < -32768) begin
        smem[BASE_REF + slot] = smem[BASE_REF + slot] + d_int;
        smem[BASE_X + 8 + slot] = fma(negate(from_int(d_int)), FP_ONE, smem[BASE_X + 8 + slot]);
        d = {32'd0, d[31:0]};
        flag_rebase();
      end
      z = from_fixed(d, 32);

      // Row h
      column = '{0, 1, 2, 6, 8 + slot};
      h[0] = geometry(tx, 0);
      h[1] = geometry(tx, 1);
      h[2] = geometry(tx, 2);
      h[3] = FP_ONE;
      h[4] = FP_ONE;
      r_noise     = noise(NOISE_R);
      floor_value = noise(NOISE_FLOOR);

      // Step 1: u = P h'
      for (int i = 0; i < STATES; i++) begin
        logic [31:0] acc;
        acc = FP_ZERO;
        for (int c = 0; c < 5; c++) acc = fma(p_get(i, column[c]), h[c], acc);
        u[i] = acc;
      end

      // Step 2: S and innovation
      sum_s = r_noise;
      resid = z;
      for (int c = 0; c < 5; c++) begin
        sum_s = fma(h[c], u[column[c]], sum_s);
        resid = fma(negate(h[c]), smem[BASE_X + column[c]], resid);
      end

      // Step 3: S clamp
      if (less_than(sum_s, r_noise) || is_nan(sum_s)) begin
        sum_s = r_noise;
        flag_clamp_s();
      end

      // Step 4: reciprocal seed and two Newton-Raphson steps
      seed_exponent = 8'(253 - int'(sum_s[30:23]));
      seed_mantissa = seed_table(sum_s[22:17]);
      recip = {1'b0, seed_exponent, seed_mantissa, 15'd0};
      for (int pass = 0; pass < 2; pass++) begin
        step  = fma(negate(sum_s), recip, FP_TWO);
        recip = fma(recip, step, FP_ZERO);
      end

      // Step 5: gain and state
      g = fma(resid, recip, FP_ZERO);
      for (int i = 0; i < STATES; i++) begin
        gain[i] = fma(u[i], recip, FP_ZERO);
        smem[BASE_X + i] = fma(u[i], g, smem[BASE_X + i]);
      end

      // Step 6: covariance
      for (int i = 0; i < STATES; i++) begin
        for (int k = i; k < STATES; k++) begin
          p_set(i, k, fma(negate(gain[i]), u[k], p_get(i, k)));
        end
      end

      // Step 7: diagonal floor
      for (int i = 0; i < STATES; i++) begin
        logic [31:0] diagonal;
        diagonal = p_get(i, i);
        if (less_than(diagonal, floor_value) || is_nan(diagonal)) begin
          p_set(i, i, floor_value);
          flag_clamp_floor();
        end
      end

      for (int i = 0; i < STATES; i++) begin
        smem[BASE_U + i] = u[i];
        smem[BASE_K + i] = gain[i];
      end
      update_count++;
      return 1;
    endfunction

    // Mantissa bits [22:15] of the reciprocal seed
    static function logic [7:0] seed_table(logic [5:0] j);
      int unsigned quotient;
      logic [31:0] field;
      quotient = (32'h8000_0000) / (129 + 2 * int'(j));
      field    = quotient - 32'h0080_0000;
      return field[22:15];
    endfunction

    // -----------------------------------------------------------------------
    // Time update
    // -----------------------------------------------------------------------

    static function bit in_r(int i);
      return (i <= 2) || (i == 6);
    endfunction

    static function int partner(int i);
      return (i == 6) ? 7 : i + 3;
    endfunction

    function void time_update();
      logic [31:0] dt;
      logic [31:0] dt2;
      logic [31:0] old_p [COV_VALUES];
      int          members [4];

      operation_start();
      dt = noise(NOISE_DT);

      // Step 1
      dt2 = fma(dt, dt, FP_ZERO);

      // Step 2: positions and bias
      members = '{0, 1, 2, 6};
      foreach (members[m]) begin
        int i;
        i = members[m];
        smem[BASE_X + i] = fma(dt, smem[BASE_X + partner(i)], smem[BASE_X + i]);
      end

      // Step 3: block of R, from the old P
      old_p = cov;
      for (int a = 0; a < 4; a++) begin
        for (int b = a; b < 4; b++) begin
          int i;
          int k;
          logic [31:0] t;
          i = members[a];
          k = members[b];
          t = fma(dt, old_p[cov_index(i, partner(k))], old_p[cov_index(i, k)]);
          t = fma(dt, old_p[cov_index(partner(i), k)], t);
          cov[cov_index(i, k)] = fma(dt2, old_p[cov_index(partner(i), partner(k))], t);
        end
      end

      // Step 4: cross terms
      for (int i = 0; i < STATES; i++) begin
        for (int k = i; k < STATES; k++) begin
          if (in_r(i) != in_r(k)) begin
            int r;
            int other;
            r     = in_r(i) ? i : k;
            other = in_r(i) ? k : i;
            p_set(i, k, fma(dt, p_get(partner(r), other), p_get(i, k)));
          end
        end
      end

      // Step 5: process noise
      for (int k = 3; k < STATES; k++) begin
        logic [31:0] q;
        if (k == 6) q = noise(NOISE_Q_BIAS);
        else if (k == 7) q = noise(NOISE_Q_DRIFT);
        else if (k <= 5) q = noise(NOISE_Q_VEL);
        else q = noise(NOISE_Q_AMB);
        p_set(k, k, fma(q, FP_ONE, p_get(k, k)));
      end
    endfunction

    // -----------------------------------------------------------------------
    // Filter state record
    // -----------------------------------------------------------------------

    // Words 1 to 9; reading them ends the flag period of the record
    function void state_record(output logic [31:0] words [9]);
      for (int i = 0; i < 8; i++) words[i] = smem[BASE_X + i];
      words[8] = {13'd0, record_rebase, record_clamp_floor, record_clamp_s, update_count[15:0]};
      record_clamp_s     = 0;
      record_clamp_floor = 0;
      record_rebase      = 0;
    endfunction

  endclass

endpackage
