// ===========================================================================
// ch_loop.sv : time-shared tracking loop datapath
// ===========================================================================

module ch_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        take_valid,
  output logic        take_full,
  input  logic [19:0] early_i,
  input  logic [19:0] early_q,
  input  logic [19:0] prompt_i,
  input  logic [19:0] prompt_q,
  input  logic [19:0] late_i,
  input  logic [19:0] late_q,
  input  logic [63:0] carrier_phase,
  input  logic [31:0] carrier_frequency,
  input  logic [47:0] code_phase,
  input  logic [31:0] code_rate,
  input  logic [15:0] first_index,
  input  logic [1:0]  frame_adj,
  input  logic [3:0]  count,
  input  logic [15:0] correlated,
  input  logic [15:0] blanked,
  input  logic [3:0]  tx,
  input  logic [3:0]  slot,
  input  logic [15:0] frame_number,
  input  logic        frame_valid,

  input  logic [3:0]  k1,
  input  logic [3:0]  k2,
  input  logic [3:0]  kc,
  input  logic [3:0]  kr,
  input  logic [23:0] lock_min,
  input  logic [31:0] target,

  output logic        writeback_valid,
  input  logic [2:0]  writeback_index,
  output logic [63:0] writeback_word,
  input  logic        writeback_done,

  output logic        record_valid,
  output logic [3:0]  record_tx,
  output logic [3:0]  record_slot,
  output logic [15:0] record_frame,
  output logic        record_frame_valid,
  output logic        record_lock,
  output logic [31:0] record_code_phase,
  output logic [19:0] record_prompt_i,
  output logic [19:0] record_prompt_q,
  output logic [15:0] record_correlated,
  output logic [15:0] record_blanked,
  output logic [31:0] record_frequency,

  output logic        meas_valid,
  output logic [3:0]  meas_tx,
  output logic [63:0] meas_phase,
  output logic        meas_ok,
  output logic        adj_valid,
  output logic [1:0]  adj_req,
  output logic [3:0]  adj_slot
);

  localparam logic [15:0] FRAME_SAMPLES = 16'd40920;

  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_CORDIC_INIT,
    STEP_CORDIC,
    STEP_DIVIDE_INIT,
    STEP_DIVIDE_ABS,
    STEP_DIVIDE,
    STEP_LOCK,
    STEP_MULTIPLY,
    STEP_MEASURE_LOW,
    STEP_MEASURE_HIGH,
    STEP_MEASURE_SUB_LOW,
    STEP_MEASURE_SUB_HIGH,
    STEP_SHIFT_LOAD,
    STEP_SHIFT,
    STEP_FREQUENCY,
    STEP_RATE,
    STEP_FRAME_LENGTH,
    STEP_PHASE_LOW,
    STEP_PHASE_HIGH,
    STEP_PHASE_ERROR_LOW,
    STEP_PHASE_ERROR_HIGH,
    STEP_CODE_OFFSET_LOW,
    STEP_CODE_OFFSET_HIGH,
    STEP_CODE_PRODUCT_LOW,
    STEP_CODE_PRODUCT_HIGH,
    STEP_CODE_ERROR_LOW,
    STEP_CODE_ERROR_HIGH,
    STEP_TARGET_SUM,
    STEP_TARGET_HIGH,
    STEP_TARGET_LOW,
    STEP_WRITE_BACK
  } step_t;

  step_t       step;
  logic        execute;
  logic        write;
  logic        start;
  logic        work_enable;
  logic        pending_clk;
  logic        work_clk;

  // ==========================================================================
  // Pending input register
  // ==========================================================================

  logic [19:0] pending_early_i;
  logic [19:0] pending_early_q;
  logic [19:0] pending_prompt_i;
  logic [19:0] pending_prompt_q;
  logic [19:0] pending_late_i;
  logic [19:0] pending_late_q;
  logic [63:0] pending_phase;
  logic [31:0] pending_frequency;
  logic [47:0] pending_code_phase;
  logic [31:0] pending_code_rate;
  logic [15:0] pending_first_index;
  logic [1:0]  pending_frame_adj;
  logic [3:0]  pending_count;
  logic [15:0] pending_correlated;
  logic [15:0] pending_blanked;
  logic [3:0]  pending_tx;
  logic [3:0]  pending_slot;
  logic [15:0] pending_frame;
  logic        pending_frame_valid;

  lib_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_early_i     <= '0;
      pending_early_q     <= '0;
      pending_prompt_i    <= '0;
      pending_prompt_q    <= '0;
      pending_late_i      <= '0;
      pending_late_q      <= '0;
      pending_phase       <= '0;
      pending_frequency   <= '0;
      pending_code_phase  <= '0;
      pending_code_rate   <= '0;
      pending_first_index <= '0;
      pending_frame_adj   <= '0;
      pending_count       <= '0;
      pending_correlated  <= '0;
      pending_blanked     <= '0;
      pending_tx          <= '0;
      pending_slot        <= '0;
      pending_frame       <= '0;
      pending_frame_valid <= 1'b0;
    end else begin
      pending_early_i     <= early_i;
      pending_early_q     <= early_q;
      pending_prompt_i    <= prompt_i;
      pending_prompt_q    <= prompt_q;
      pending_late_i      <= late_i;
      pending_late_q      <= late_q;
      pending_phase       <= carrier_phase;
      pending_frequency   <= carrier_frequency;
      pending_code_phase  <= code_phase;
      pending_code_rate   <= code_rate;
      pending_first_index <= first_index;
      pending_frame_adj   <= frame_adj;
      pending_count       <= count;
      pending_correlated  <= correlated;
      pending_blanked     <= blanked;
      pending_tx          <= tx;
      pending_slot        <= slot;
      pending_frame       <= frame_number;
      pending_frame_valid <= frame_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_full <= 1'b0;
    end else if (take_valid) begin
      take_full <= 1'b1;
    end else if (start) begin
      take_full <= 1'b0;
    end
  end

  assign start = take_full && step == STEP_IDLE;

  // ==========================================================================
  // Working registers
  // ==========================================================================

  logic [19:0] early_i_q;
  logic [19:0] early_q_q;
  logic [19:0] prompt_i_q;
  logic [19:0] prompt_q_q;
  logic [19:0] late_i_q;
  logic [19:0] late_q_q;
  logic [63:0] phase;
  logic [31:0] frequency;
  logic [47:0] code;
  logic [31:0] rate;
  logic [15:0] first_index_q;
  logic [1:0]  adjust;
  logic [3:0]  count_q;
  logic [15:0] correlated_q;
  logic [15:0] blanked_q;
  logic [3:0]  tx_q;
  logic [3:0]  slot_q;
  logic [15:0] frame_q;
  logic        frame_valid_q;

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic [31:0]        z;
  logic [3:0]         iteration;
  logic [1:0]         pass;
  logic [31:0]        phase_error;
  logic [23:0]        amplitude;
  logic [23:0]        amplitude_early;
  logic [22:0]        divisor;
  logic [23:0]        remainder;
  logic [15:0]        quotient;
  logic               negative;
  logic               lock;
  logic               carry;
  logic               above;
  logic [32:0]        product_high;
  logic [15:0]        product_low;
  logic [1:0]         product_select;
  logic [1:0]         shift_select;
  logic [63:0]        measured;

  assign work_enable = start | write;

  lib_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  // Window inputs held for the whole run
  logic copy_clk;

  lib_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i_q     <= '0;
      early_q_q     <= '0;
      prompt_i_q    <= '0;
      prompt_q_q    <= '0;
      late_i_q      <= '0;
      late_q_q      <= '0;
      first_index_q <= '0;
      adjust        <= '0;
      count_q       <= '0;
      correlated_q  <= '0;
      blanked_q     <= '0;
      tx_q          <= '0;
      slot_q        <= '0;
      frame_q       <= '0;
      frame_valid_q <= 1'b0;
    end else begin
      early_i_q     <= pending_early_i;
      early_q_q     <= pending_early_q;
      prompt_i_q    <= pending_prompt_i;
      prompt_q_q    <= pending_prompt_q;
      late_i_q      <= pending_late_i;
      late_q_q      <= pending_late_q;
      first_index_q <= pending_first_index;
      adjust        <= pending_frame_adj;
      count_q       <= pending_count;
      correlated_q  <= pending_correlated;
      blanked_q     <= pending_blanked;
      tx_q          <= pending_tx;
      slot_q        <= pending_slot;
      frame_q       <= pending_frame;
      frame_valid_q <= pending_frame_valid;
    end
  end

  // ==========================================================================
  // CORDIC and divider adders
  // ==========================================================================

  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic signed [23:0] x_shift;
  logic signed [23:0] y_shift;
  logic [31:0]        angle_step;
  logic               rotate_down;

  always_comb begin
    case (pass)
      2'd0:    cordic_x = {{4{prompt_i_q[19]}}, prompt_i_q};
      2'd1:    cordic_x = {{4{early_i_q[19]}}, early_i_q};
      default: cordic_x = {{4{late_i_q[19]}}, late_i_q};
    endcase
  end

  always_comb begin
    case (pass)
      2'd0:    cordic_y = {{4{prompt_q_q[19]}}, prompt_q_q};
      2'd1:    cordic_y = {{4{early_q_q[19]}}, early_q_q};
      default: cordic_y = {{4{late_q_q[19]}}, late_q_q};
    endcase
  end

  assign x_shift     = x >>> iteration;
  assign y_shift     = y >>> iteration;
  assign rotate_down = y[23];

  // atan(2^-i) in units of 2^-32 cycle
  always_comb begin
    case (iteration)
      4'd0:    angle_step = 32'd536870912;
      4'd1:    angle_step = 32'd316933406;
      4'd2:    angle_step = 32'd167458907;
      4'd3:    angle_step = 32'd85004756;
      4'd4:    angle_step = 32'd42667331;
      4'd5:    angle_step = 32'd21354465;
      4'd6:    angle_step = 32'd10679838;
      4'd7:    angle_step = 32'd5340245;
      4'd8:    angle_step = 32'd2670163;
      4'd9:    angle_step = 32'd1335087;
      4'd10:   angle_step = 32'd667544;
      4'd11:   angle_step = 32'd333772;
      4'd12:   angle_step = 32'd166886;
      4'd13:   angle_step = 32'd83443;
      4'd14:   angle_step = 32'd41722;
      default: angle_step = 32'd20861;
    endcase
  end

  logic [24:0] trial;
  logic [24:0] x_a;
  logic [24:0] x_b;
  logic        x_invert;
  logic [24:0] x_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] x_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] x_operand_a;
  logic [24:0] x_operand_b;
  logic        x_operand_carry;
  logic [23:0] y_operand_a;
  logic [23:0] y_operand_b;
  logic        y_operand_carry;
  logic [23:0] y_a;
  logic [23:0] y_b;
  logic        y_invert;
  logic [23:0] y_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] y_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  // The divisor is used doubled, so every quotient step starts from the remainder shifted left.
  assign trial = {remainder, 1'b0};

  // X adder: CORDIC x, divisor, divider trial, lock test, frame length
  always_comb begin
    x_a      = {x[23], x};
    x_b      = {y_shift[23], y_shift};
    x_invert = rotate_down;
    case (step)
      STEP_CORDIC_INIT: begin
        x_a      = '0;
        x_b      = {cordic_x[23], cordic_x};
        x_invert = cordic_x[23];
      end
      STEP_DIVIDE_INIT: begin
        x_a      = {1'b0, amplitude_early};
        x_b      = {x[23], x};
        x_invert = 1'b0;
      end
      STEP_DIVIDE: begin
        x_a      = trial;
        x_b      = {1'b0, divisor, 1'b0};
        x_invert = 1'b1;
      end
      STEP_LOCK: begin
        x_a      = {1'b0, amplitude};
        x_b      = {1'b0, lock_min};
        x_invert = 1'b1;
      end
      STEP_RATE: begin
        x_a      = 25'(FRAME_SAMPLES);
        x_b      = {{23{adjust[1]}}, adjust};
        x_invert = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // Carry-in folded into one adder through an extra low bit
  assign x_wide = {x_operand_a, 1'b1} + {x_operand_b, x_operand_carry};
  assign x_sum  = x_wide[25:1];

  // Y adder: CORDIC y, early-late difference and its sign
  always_comb begin
    y_a      = y;
    y_b      = x_shift;
    y_invert = ~rotate_down;
    case (step)
      STEP_CORDIC_INIT: begin
        y_a      = '0;
        y_b      = cordic_y;
        y_invert = cordic_x[23];
      end
      STEP_DIVIDE_INIT: begin
        y_a      = amplitude_early;
        y_b      = x;
        y_invert = 1'b1;
      end
      STEP_DIVIDE_ABS: begin
        y_a      = '0;
        y_b      = remainder;
        y_invert = negative;
      end
      default: begin
      end
    endcase
  end

  assign y_wide = {y_operand_a, 1'b1} + {y_operand_b, y_operand_carry};
  assign y_sum  = y_wide[24:1];

  // ==========================================================================
  // Word adder: angle, multiplier and phase arithmetic
  // ==========================================================================

  logic [31:0] product_word_low;
  logic [31:0] product_word_high;
  logic [31:0] gain_term;
  logic [33:0] word_a;
  logic [31:0] word_b;
  logic        word_signed;
  logic        word_invert;
  logic        word_carry_in;
  logic [32:0] word_b_extended;
  logic [33:0] word_sum;
  logic [31:0] multiplicand;
  logic        code_negative;
  logic [17:0] code_offset;

  assign product_word_low  = {product_high[15:0], product_low};
  assign product_word_high = {{16{product_high[32]}}, product_high[31:16]};
  assign gain_term         = lock ? z : 32'd0;
  assign multiplicand      = (product_select == 2'd2) ? rate : frequency;

  // The code gains shift the magnitude of e_tau, so they round toward zero and the sign is applied in the add.
  assign code_negative = lock & negative;

  // 40920 (r' - 2^30) + a 2^30 is taken as 40920 r' plus (a - 40920) 2^30, so the rate product stays unsigned.
  assign code_offset = {{16{adjust[1]}}, adjust} - 18'(FRAME_SAMPLES);

  always_comb begin
    word_a        = {{2{z[31]}}, z};
    word_b        = angle_step;
    word_signed   = 1'b0;
    word_invert   = rotate_down;
    word_carry_in = rotate_down;
    case (step)
      STEP_MULTIPLY: begin
        word_a        = {product_high[32], product_high};
        word_b        = product_low[0] ? multiplicand : 32'd0;
        word_signed   = product_select != 2'd2;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_MEASURE_LOW: begin
        word_a        = {2'd0, phase[31:0]};
        word_b        = phase_error;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_MEASURE_HIGH: begin
        word_a        = {2'd0, phase[63:32]};
        word_b        = {32{phase_error[31]}};
        word_invert   = 1'b0;
        word_carry_in = carry;
      end
      STEP_MEASURE_SUB_LOW: begin
        word_a        = {2'd0, measured[31:0]};
        word_b        = product_word_low;
        word_invert   = 1'b1;
        word_carry_in = 1'b1;
      end
      STEP_MEASURE_SUB_HIGH: begin
        word_a        = {2'd0, measured[63:32]};
        word_b        = product_word_high;
        word_invert   = 1'b1;
        word_carry_in = carry;
      end
      STEP_FREQUENCY: begin
        word_a        = {2'd0, frequency};
        word_b        = gain_term;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_RATE: begin
        word_a        = {2'd0, rate};
        word_b        = gain_term;
        word_invert   = code_negative;
        word_carry_in = code_negative;
      end
      STEP_PHASE_LOW: begin
        word_a        = {2'd0, phase[31:0]};
        word_b        = product_word_low;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_PHASE_HIGH: begin
        word_a        = {2'd0, phase[63:32]};
        word_b        = product_word_high;
        word_invert   = 1'b0;
        word_carry_in = carry;
      end
      STEP_PHASE_ERROR_LOW: begin
        word_a        = {2'd0, phase[31:0]};
        word_b        = gain_term;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_PHASE_ERROR_HIGH: begin
        word_a        = {2'd0, phase[63:32]};
        word_b        = {32{gain_term[31]}};
        word_invert   = 1'b0;
        word_carry_in = carry;
      end
      STEP_CODE_OFFSET_LOW: begin
        word_a        = {2'd0, code[31:0]};
        word_b        = {code_offset[1:0], 30'd0};
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_CODE_OFFSET_HIGH: begin
        word_a        = {18'd0, code[47:32]};
        word_b        = {16'd0, code_offset[17:2]};
        word_invert   = 1'b0;
        word_carry_in = carry;
      end
      STEP_CODE_PRODUCT_LOW: begin
        word_a        = {2'd0, code[31:0]};
        word_b        = product_word_low;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_CODE_PRODUCT_HIGH: begin
        word_a        = {18'd0, code[47:32]};
        word_b        = product_word_high;
        word_invert   = 1'b0;
        word_carry_in = carry;
      end
      STEP_CODE_ERROR_LOW: begin
        word_a        = {2'd0, code[31:0]};
        word_b        = gain_term;
        word_invert   = code_negative;
        word_carry_in = code_negative;
      end
      STEP_CODE_ERROR_HIGH: begin
        word_a        = {18'd0, code[47:32]};
        word_b        = {32{code_negative}};
        word_invert   = 1'b0;
        word_carry_in = carry;
      end
      STEP_TARGET_SUM: begin
        word_a        = {{2{code[47]}}, code[47:16]};
        word_b        = target;
        word_signed   = 1'b1;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_TARGET_HIGH: begin
        word_a        = {product_high[32], product_high};
        word_b        = 32'd16384;
        word_signed   = 1'b1;
        word_invert   = 1'b0;
        word_carry_in = 1'b0;
      end
      STEP_TARGET_LOW: begin
        word_a        = {product_high[32], product_high};
        word_b        = 32'd16385;
        word_signed   = 1'b1;
        word_invert   = 1'b1;
        word_carry_in = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // CORDIC angle steps and signed operations extend to 34 bits, word steps carry out of bit 32.
  logic        word_extend;
  logic        operand_clk;
  logic [33:0] operand_a;
  logic [32:0] operand_b;
  logic        operand_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] word_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_extend     = (word_signed | (step == STEP_CORDIC)) & (word_b[31] ^ word_invert);
  assign word_b_extended = {word_extend, word_b ^ {32{word_invert}}};

  // Each step fetches its adder operands into registers and adds them in the next cycle.
  lib_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (step != STEP_IDLE && step != STEP_WRITE_BACK && !execute && !write),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a       <= '0;
      operand_b       <= '0;
      operand_carry   <= 1'b0;
      x_operand_a     <= '0;
      x_operand_b     <= '0;
      x_operand_carry <= 1'b0;
      y_operand_a     <= '0;
      y_operand_b     <= '0;
      y_operand_carry <= 1'b0;
    end else begin
      operand_a       <= word_a;
      operand_b       <= word_b_extended;
      operand_carry   <= word_carry_in;
      x_operand_a     <= x_a;
      x_operand_b     <= x_b ^ {25{x_invert}};
      x_operand_carry <= x_invert;
      y_operand_a     <= y_a;
      y_operand_b     <= y_b ^ {24{y_invert}};
      y_operand_carry <= y_invert;
    end
  end

  assign word_wide = {operand_a, 1'b1} + {operand_b[32], operand_b, operand_carry};
  assign word_sum  = word_wide[34:1];

  // Adder results are registered before they fan out to their destinations
  logic        result_clk;
  logic [24:0] x_result;
  logic [23:0] y_result;
  logic [33:0] word_result;

  lib_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_result    <= '0;
      y_result    <= '0;
      word_result <= '0;
    end else begin
      x_result    <= x_sum;
      y_result    <= y_sum;
      word_result <= word_sum;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic last_iteration;
  logic shift_done;

  assign last_iteration = iteration == 4'd15;
  assign shift_done     = iteration == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= STEP_IDLE;
      execute      <= 1'b0;
      write        <= 1'b0;
      meas_valid   <= 1'b0;
      adj_valid    <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      meas_valid   <= 1'b0;
      adj_valid    <= 1'b0;
      record_valid <= 1'b0;
      execute      <= step != STEP_IDLE && step != STEP_WRITE_BACK && !execute && !write;
      write        <= execute;
      if (step == STEP_IDLE) begin
        if (start) begin
          step <= STEP_CORDIC_INIT;
        end
      end else if (step == STEP_WRITE_BACK) begin
        if (writeback_done) begin
          step <= STEP_IDLE;
        end
      end else if (write) begin
        case (step)
          STEP_CORDIC_INIT: begin
            step <= STEP_CORDIC;
          end
          STEP_CORDIC: begin
            if (last_iteration) begin
              step <= (pass == 2'd2) ? STEP_DIVIDE_INIT : STEP_CORDIC_INIT;
            end
          end
          STEP_DIVIDE_INIT: begin
            step <= STEP_DIVIDE_ABS;
          end
          STEP_DIVIDE_ABS: begin
            step <= (divisor == 23'd0) ? STEP_LOCK : STEP_DIVIDE;
          end
          STEP_DIVIDE: begin
            if (last_iteration) begin
              step <= STEP_LOCK;
            end
          end
          STEP_LOCK: begin
            step <= STEP_MULTIPLY;
          end
          STEP_MULTIPLY: begin
            if (last_iteration) begin
              case (product_select)
                2'd0:    step <= STEP_MEASURE_LOW;
                2'd1:    step <= STEP_PHASE_LOW;
                default: step <= STEP_CODE_PRODUCT_LOW;
              endcase
            end
          end
          STEP_MEASURE_LOW: begin
            step <= STEP_MEASURE_HIGH;
          end
          STEP_MEASURE_HIGH: begin
            step <= STEP_MEASURE_SUB_LOW;
          end
          STEP_MEASURE_SUB_LOW: begin
            step <= STEP_MEASURE_SUB_HIGH;
          end
          STEP_MEASURE_SUB_HIGH: begin
            step         <= STEP_SHIFT_LOAD;
            meas_valid   <= 1'b1;
            record_valid <= 1'b1;
          end
          STEP_SHIFT_LOAD: begin
            step <= STEP_SHIFT;
          end
          STEP_SHIFT: begin
            if (shift_done) begin
              case (shift_select)
                2'd0:    step <= STEP_FREQUENCY;
                2'd1:    step <= STEP_RATE;
                2'd2:    step <= STEP_PHASE_ERROR_LOW;
                default: step <= STEP_CODE_ERROR_LOW;
              endcase
            end
          end
          STEP_FREQUENCY: begin
            step <= STEP_SHIFT_LOAD;
          end
          STEP_RATE: begin
            step <= STEP_FRAME_LENGTH;
          end
          STEP_FRAME_LENGTH: begin
            step <= STEP_MULTIPLY;
          end
          STEP_PHASE_LOW: begin
            step <= STEP_PHASE_HIGH;
          end
          STEP_PHASE_HIGH: begin
            step <= STEP_SHIFT_LOAD;
          end
          STEP_PHASE_ERROR_LOW: begin
            step <= STEP_PHASE_ERROR_HIGH;
          end
          STEP_PHASE_ERROR_HIGH: begin
            step <= STEP_CODE_OFFSET_LOW;
          end
          STEP_CODE_OFFSET_LOW: begin
            step <= STEP_CODE_OFFSET_HIGH;
          end
          STEP_CODE_OFFSET_HIGH: begin
            step <= STEP_MULTIPLY;
          end
          STEP_CODE_PRODUCT_LOW: begin
            step <= STEP_CODE_PRODUCT_HIGH;
          end
          STEP_CODE_PRODUCT_HIGH: begin
            step <= STEP_SHIFT_LOAD;
          end
          STEP_CODE_ERROR_LOW: begin
            step <= STEP_CODE_ERROR_HIGH;
          end
          STEP_CODE_ERROR_HIGH: begin
            step <= STEP_TARGET_SUM;
          end
          STEP_TARGET_SUM: begin
            step <= STEP_TARGET_HIGH;
          end
          STEP_TARGET_HIGH: begin
            step <= STEP_TARGET_LOW;
          end
          STEP_TARGET_LOW: begin
            step      <= STEP_WRITE_BACK;
            adj_valid <= 1'b1;
          end
          default: begin
            step <= STEP_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= '0;
      frequency       <= '0;
      code            <= '0;
      rate            <= '0;
      x               <= '0;
      y               <= '0;
      z               <= '0;
      iteration       <= '0;
      pass            <= '0;
      phase_error     <= '0;
      amplitude       <= '0;
      amplitude_early <= '0;
      divisor         <= '0;
      remainder       <= '0;
      quotient        <= '0;
      negative        <= 1'b0;
      lock            <= 1'b0;
      carry           <= 1'b0;
      above           <= 1'b0;
      product_high    <= '0;
      product_low     <= '0;
      product_select  <= '0;
      shift_select    <= '0;
      measured        <= '0;
      meas_ok         <= 1'b0;
      adj_req         <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          phase     <= pending_phase;
          frequency <= pending_frequency;
          code      <= pending_code_phase;
          rate      <= pending_code_rate;
          pass      <= 2'd0;
        end

        // Vectoring CORDIC, prompt then early then late
        STEP_CORDIC_INIT: begin
          iteration <= 4'd0;
          x         <= x_result[23:0];
          y         <= y_result;
          z         <= {cordic_x[23], 31'd0};
        end
        STEP_CORDIC: begin
          iteration <= iteration + 4'd1;
          x         <= x_result[23:0];
          y         <= y_result;
          z         <= word_result[31:0];
          if (last_iteration) begin
            pass <= pass + 2'd1;
            if (pass == 2'd0) begin
              phase_error <= word_result[31:0];
              amplitude   <= x_result[23:0];
            end
            if (pass == 2'd1) begin
              amplitude_early <= x_result[23:0];
            end
          end
        end

        // Code error division, one quotient bit a cycle
        STEP_DIVIDE_INIT: begin
          divisor   <= x_result[22:0];
          remainder <= y_result;
          negative  <= y_result[23];
        end
        STEP_DIVIDE_ABS: begin
          iteration <= 4'd0;
          remainder <= y_result;
          quotient  <= '0;
        end
        STEP_DIVIDE: begin
          iteration <= iteration + 4'd1;
          remainder <= x_result[24] ? x_operand_a[23:0] : x_result[23:0];
          quotient  <= {quotient[14:0], ~x_result[24]};
        end

        // Lock test and measurement product
        STEP_LOCK: begin
          lock           <= ~x_result[24];
          iteration      <= 4'd0;
          product_select <= 2'd0;
          product_high   <= '0;
          product_low    <= first_index_q;
        end
        STEP_MULTIPLY: begin
          iteration    <= iteration + 4'd1;
          product_high <= word_result[33:1];
          product_low  <= {word_result[0], product_low[15:1]};
        end
        STEP_MEASURE_LOW, STEP_MEASURE_SUB_LOW: begin
          measured[31:0] <= word_result[31:0];
          carry          <= word_result[32];
        end
        STEP_MEASURE_HIGH: begin
          measured[63:32] <= word_result[31:0];
        end
        STEP_MEASURE_SUB_HIGH: begin
          measured[63:32] <= word_result[31:0];
          meas_ok         <= lock & frame_valid_q;
          shift_select    <= 2'd0;
        end

        // Loop gain shifts, one bit a cycle
        STEP_SHIFT_LOAD: begin
          case (shift_select)
            2'd0: begin
              z         <= phase_error;
              iteration <= k2;
            end
            2'd1: begin
              z         <= {16'd0, quotient};
              iteration <= kr;
            end
            2'd2: begin
              z         <= phase_error;
              iteration <= k1;
            end
            default: begin
              z         <= {quotient, 16'd0};
              iteration <= kc;
            end
          endcase
        end
        STEP_SHIFT: begin
          if (!shift_done) begin
            z         <= {z[31] & ~shift_select[0], z[31:1]};
            iteration <= iteration - 4'd1;
          end
        end

        // Loop filters
        STEP_FREQUENCY: begin
          frequency    <= word_result[31:0];
          shift_select <= 2'd1;
        end
        STEP_RATE: begin
          rate        <= word_result[31:0];
          product_low <= x_result[15:0];
        end
        STEP_FRAME_LENGTH: begin
          iteration      <= 4'd0;
          product_select <= 2'd1;
          product_high   <= '0;
        end
        STEP_PHASE_LOW, STEP_PHASE_ERROR_LOW: begin
          phase[31:0] <= word_result[31:0];
          carry       <= word_result[32];
        end
        STEP_PHASE_HIGH: begin
          phase[63:32] <= word_result[31:0];
          shift_select <= 2'd2;
        end
        STEP_PHASE_ERROR_HIGH: begin
          phase[63:32] <= word_result[31:0];
        end
        STEP_CODE_OFFSET_LOW, STEP_CODE_PRODUCT_LOW, STEP_CODE_ERROR_LOW: begin
          code[31:0] <= word_result[31:0];
          carry      <= word_result[32];
        end
        STEP_CODE_OFFSET_HIGH: begin
          code[47:32]    <= word_result[15:0];
          iteration      <= 4'd0;
          product_select <= 2'd2;
          product_high   <= '0;
          product_low    <= FRAME_SAMPLES;
        end
        STEP_CODE_PRODUCT_HIGH: begin
          code[47:32]  <= word_result[15:0];
          shift_select <= 2'd3;
        end
        STEP_CODE_ERROR_HIGH: begin
          code[47:32] <= word_result[15:0];
        end
        STEP_TARGET_SUM: begin
          product_high <= word_result[32:0];
        end

        // Frame adjustment request from the sign of the target offsets
        STEP_TARGET_HIGH: begin
          above <= word_result[33];
        end
        STEP_TARGET_LOW: begin
          if (above) begin
            adj_req <= 2'b01;
          end else if (!word_result[33]) begin
            adj_req <= 2'b11;
          end else begin
            adj_req <= 2'b00;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    case (writeback_index)
      3'd0:    writeback_word = {phase[31:0], frequency};
      3'd1:    writeback_word = {phase[63:32], code[47:16]};
      3'd2:    writeback_word = {rate, code[15:0], 7'd0, lock, 4'd0, count_q};
      3'd3:    writeback_word = {{12{prompt_i_q[19]}}, prompt_i_q, {12{prompt_q_q[19]}}, prompt_q_q};
      default: writeback_word = {8'd0, amplitude, phase_error};
    endcase
  end

  assign writeback_valid = step == STEP_WRITE_BACK;

  assign record_tx          = tx_q;
  assign record_slot        = slot_q;
  assign record_frame       = frame_q;
  assign record_frame_valid = frame_valid_q;
  assign record_lock        = lock;
  assign record_code_phase  = code[47:16];
  assign record_prompt_i    = prompt_i_q;
  assign record_prompt_q    = prompt_q_q;
  assign record_correlated  = correlated_q;
  assign record_blanked     = blanked_q;
  assign record_frequency   = frequency;

  assign meas_tx    = tx_q;
  assign meas_phase = measured;
  assign adj_slot   = slot_q;

endmodule
