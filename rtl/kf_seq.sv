// ===========================================================================
// kf_seq.sv : Kalman engine sequencer around one FMA
// ===========================================================================

module kf_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         frame_start,
  input  logic [15:0]  frame_number,
  input  logic         mq_valid,
  input  logic [1:0]   mq_ch,
  input  logic [3:0]   mq_tx,
  input  logic [63:0]  mq_phase,
  input  logic         mq_ok,
  output logic         mq_take,
  input  logic         host_req,
  input  logic         host_write,
  input  logic         host_cov,
  input  logic [10:0]  host_index,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  input  logic         commit,
  input  logic [2:0]   status_clear,
  output logic         busy,
  output logic         copy_sel,
  output logic         commit_pending,
  output logic [15:0]  update_count,
  output logic         clamp_s,
  output logic         clamp_floor,
  output logic         rebase_seen,
  output logic [15:0]  max_cycles,
  output logic [15:0]  host_wait_max,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [31:0]  rec_data,
  output logic         rec_last,
  output logic [3:0]   cov_men,
  output logic [3:0]   cov_wen,
  output logic [3:0]   cov_ren,
  output logic [31:0]  cov_addr,
  output logic [255:0] cov_din,
  output logic [255:0] cov_bm,
  input  logic [255:0] cov_dout,
  output logic         st_men,
  output logic         st_wen,
  output logic         st_ren,
  output logic [7:0]   st_addr,
  output logic [63:0]  st_din,
  output logic [63:0]  st_bm,
  input  logic [63:0]  st_dout
);

  // ===========================================================================
  // Encodings
  // ===========================================================================

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_TWO = 32'h4000_0000;

  // Operand a
  localparam logic [2:0] A_COV  = 3'd0;
  localparam logic [2:0] A_ST   = 3'd1;
  localparam logic [2:0] A_RA   = 3'd2;
  localparam logic [2:0] A_RB   = 3'd3;
  localparam logic [2:0] A_H1   = 3'd4;
  localparam logic [2:0] A_H2   = 3'd5;
  localparam logic [2:0] A_CONV = 3'd6;
  localparam logic [2:0] A_ONE  = 3'd7;

  // Operand b, the Booth-recoded input, never taken from a memory
  localparam logic [2:0] B_H0  = 3'd0;
  localparam logic [2:0] B_H1  = 3'd1;
  localparam logic [2:0] B_H2  = 3'd2;
  localparam logic [2:0] B_ONE = 3'd3;
  localparam logic [2:0] B_FMA = 3'd4;
  localparam logic [2:0] B_RA  = 3'd5;

  // Operand c
  localparam logic [2:0] C_ZERO = 3'd0;
  localparam logic [2:0] C_FMA  = 3'd1;
  localparam logic [2:0] C_PR   = 3'd2;
  localparam logic [2:0] C_RB   = 3'd3;
  localparam logic [2:0] C_ST   = 3'd4;
  localparam logic [2:0] C_COV  = 3'd5;
  localparam logic [2:0] C_CONV = 3'd6;
  localparam logic [2:0] C_TWO  = 3'd7;

  // Register loads from memory data at the issue stage
  localparam logic [3:0] LD_NONE   = 4'd0;
  localparam logic [3:0] LD_REF    = 4'd1;
  localparam logic [3:0] LD_GEO_A  = 4'd2;
  localparam logic [3:0] LD_GEO_B  = 4'd3;
  localparam logic [3:0] LD_PR     = 4'd4;
  localparam logic [3:0] LD_RB_ST  = 4'd5;
  localparam logic [3:0] LD_RB_COV = 4'd6;
  localparam logic [3:0] LD_RA_ST  = 4'd7;
  localparam logic [3:0] LD_PAIR   = 4'd8;
  localparam logic [3:0] LD_RB_HI  = 4'd9;
  localparam logic [3:0] LD_DT     = 4'd10;
  localparam logic [3:0] LD_H2     = 4'd11;

  // Destination of an FMA result
  localparam logic [3:0] WB_NONE     = 4'd0;
  localparam logic [3:0] WB_HOLD     = 4'd1;
  localparam logic [3:0] WB_COV_PAIR = 4'd2;
  localparam logic [3:0] WB_COV_ONE  = 4'd3;
  localparam logic [3:0] WB_ST_PAIR  = 4'd4;
  localparam logic [3:0] WB_ST_ONE   = 4'd5;
  localparam logic [3:0] WB_S        = 4'd6;
  localparam logic [3:0] WB_H1       = 4'd7;
  localparam logic [3:0] WB_H2       = 4'd8;
  localparam logic [3:0] WB_RA       = 4'd9;
  localparam logic [3:0] WB_RB       = 4'd10;

  typedef enum logic [3:0] {
    P_IDLE,
    P_HOST,
    P_MU_LOAD,
    P_MU_CONV,
    P_MU_S1,
    P_MU_S2,
    P_MU_S5,
    P_MU_S6,
    P_TU_LOAD,
    P_TU_X,
    P_TU_P3,
    P_TU_P4,
    P_TU_P5,
    P_DRAIN,
    P_REC
  } phase_t;

  typedef struct packed {
    logic       issue;
    logic [2:0] a_sel;
    logic [2:0] b_sel;
    logic       b_neg;
    logic [2:0] c_sel;
    logic       conv_d;
    logic       conv_lo;
    logic [1:0] cov_bank;
    logic       cov_half;
    logic       st_half;
    logic [3:0] load;
    logic [3:0] wb;
    logic [9:0] wb_word;
    logic       wb_half;
    logic       diag;
    logic       last;
  } op_t;

  typedef struct packed {
    logic [3:0] wb;
    logic [9:0] wb_word;
    logic       wb_half;
    logic       diag;
    logic       last;
  } tag_t;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  // Covariance value index of element (row, col) of the upper triangle
  function automatic logic [10:0] value_index(input logic [5:0] row, input logic [5:0] col);
    logic [5:0]  low;
    logic [5:0]  high;
    logic [12:0] product;
    low     = (row < col) ? row : col;
    high    = (row < col) ? col : row;
    product = 13'(low) * (13'd111 - 13'(low));
    return 11'(product >> 1) + 11'(high);
  endfunction

  // State members of the time update and their partners
  function automatic logic [5:0] member(input logic [1:0] index);
    return (index == 2'd3) ? 6'd6 : 6'(index);
  endfunction

  function automatic logic [5:0] partner(input logic [1:0] index);
    return (index == 2'd3) ? 6'd7 : 6'(index) + 6'd3;
  endfunction

  // x below y or x NaN, with flushed values as zero
  function automatic logic fp_below(input logic [31:0] x, input logic [31:0] y);
    logic        x_nan;
    logic        y_nan;
    logic [31:0] fx;
    logic [31:0] fy;
    logic        less;
    x_nan = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
    y_nan = (y[30:23] == 8'hFF) && (y[22:0] != 23'd0);
    fx    = (x[30:23] == 8'd0) ? 32'd0 : x;
    fy    = (y[30:23] == 8'd0) ? 32'd0 : y;
    if (fx == fy) begin
      less = 1'b0;
    end else if (fx[31] != fy[31]) begin
      less = fx[31];
    end else if (fx[31]) begin
      less = fx[30:0] > fy[30:0];
    end else begin
      less = fx[30:0] < fy[30:0];
    end
    return x_nan | (less & ~y_nan);
  endfunction

  // Reciprocal seed table, M0[j] = floor(2^31 / (129 + 2j)) - 2^23, bits [22:15]
  function automatic logic [31:0] recip_seed(input logic [30:17] s);
    logic [7:0] mantissa;
    case (s[22:17])
      6'd0:  mantissa = 8'd252;
      6'd1:  mantissa = 8'd244;
      6'd2:  mantissa = 8'd236;
      6'd3:  mantissa = 8'd229;
      6'd4:  mantissa = 8'd222;
      6'd5:  mantissa = 8'd215;
      6'd6:  mantissa = 8'd208;
      6'd7:  mantissa = 8'd202;
      6'd8:  mantissa = 8'd195;
      6'd9:  mantissa = 8'd189;
      6'd10: mantissa = 8'd183;
      6'd11: mantissa = 8'd178;
      6'd12: mantissa = 8'd172;
      6'd13: mantissa = 8'd166;
      6'd14: mantissa = 8'd161;
      6'd15: mantissa = 8'd156;
      6'd16: mantissa = 8'd151;
      6'd17: mantissa = 8'd146;
      6'd18: mantissa = 8'd141;
      6'd19: mantissa = 8'd136;
      6'd20: mantissa = 8'd131;
      6'd21: mantissa = 8'd127;
      6'd22: mantissa = 8'd122;
      6'd23: mantissa = 8'd118;
      6'd24: mantissa = 8'd114;
      6'd25: mantissa = 8'd110;
      6'd26: mantissa = 8'd106;
      6'd27: mantissa = 8'd102;
      6'd28: mantissa = 8'd98;
      6'd29: mantissa = 8'd94;
      6'd30: mantissa = 8'd90;
      6'd31: mantissa = 8'd87;
      6'd32: mantissa = 8'd83;
      6'd33: mantissa = 8'd80;
      6'd34: mantissa = 8'd76;
      6'd35: mantissa = 8'd73;
      6'd36: mantissa = 8'd70;
      6'd37: mantissa = 8'd66;
      6'd38: mantissa = 8'd63;
      6'd39: mantissa = 8'd60;
      6'd40: mantissa = 8'd57;
      6'd41: mantissa = 8'd54;
      6'd42: mantissa = 8'd51;
      6'd43: mantissa = 8'd48;
      6'd44: mantissa = 8'd46;
      6'd45: mantissa = 8'd43;
      6'd46: mantissa = 8'd40;
      6'd47: mantissa = 8'd37;
      6'd48: mantissa = 8'd35;
      6'd49: mantissa = 8'd32;
      6'd50: mantissa = 8'd30;
      6'd51: mantissa = 8'd27;
      6'd52: mantissa = 8'd25;
      6'd53: mantissa = 8'd22;
      6'd54: mantissa = 8'd20;
      6'd55: mantissa = 8'd18;
      6'd56: mantissa = 8'd15;
      6'd57: mantissa = 8'd13;
      6'd58: mantissa = 8'd11;
      6'd59: mantissa = 8'd9;
      6'd60: mantissa = 8'd7;
      6'd61: mantissa = 8'd5;
      6'd62: mantissa = 8'd3;
      default: mantissa = 8'd1;
    endcase
    return {1'b0, 8'd253 - s[30:23], mantissa, 15'd0};
  endfunction

  // ===========================================================================
  // Control state
  // ===========================================================================

  phase_t      phase;
  logic [10:0] step;
  logic [5:0]  row;
  logic [5:0]  col;
  logic [2:0]  chain;
  logic        tu_op;
  logic [3:0]  rec_word;
  logic        rec_fetch;
  logic [31:0] record_word;
  logic [31:0] record_buffer [10];
  logic        record_full;
  logic [3:0]  record_out;
  logic        record_clk;

  // Operation context
  logic        gclk_meas;
  logic        meas_load;
  logic [63:0] meas_phase;
  logic [1:0]  meas_ant;
  logic [3:0]  meas_tx;
  logic        rebase;
  logic        ref_write;
  logic [47:0] ref_set;
  logic        tu_pending;

  logic [5:0]  slot;
  logic [5:0]  amb_col;
  logic        slot_ref_set;
  logic [47:0] ref_mark;

  assign slot    = 6'(meas_ant) * 6'd12 + 6'(meas_tx);
  assign amb_col = slot + 6'd8;

  // Reference flags set by the first measurement or a host write
  always_comb begin
    slot_ref_set = 1'b0;
    ref_mark     = '0;
    for (int n = 0; n < 48; n++) begin
      if (slot == 6'(n)) begin
        slot_ref_set = ref_set[n];
        if (phase == P_MU_LOAD && step == 11'd4 && ref_write) begin
          ref_mark[n] = 1'b1;
        end
      end
      if (phase == P_HOST && step == 11'd0 && host_write && !host_cov
          && host_index[8:0] == 9'(256 + n)) begin
        ref_mark[n] = 1'b1;
      end
    end
  end

  // Datapath registers
  logic [31:0] reg_ra;
  logic [31:0] reg_rb;
  logic [31:0] reg_h0;
  logic [31:0] reg_h1;
  logic [31:0] reg_h2;
  logic [31:0] reg_pr;
  logic [31:0] reg_hold;

  // Pipeline
  op_t  op_gen;
  op_t  op_a;
  op_t  op_m;
  op_t  op_i;
  tag_t tag_f1;
  tag_t tag_f2;
  tag_t tag_f3;
  logic [3:0] w_wb;
  logic       w_diag;
  logic       w_last;

  logic        fma_valid;
  logic [31:0] fma_result;
  logic [63:0] cov_bank_word;
  logic [31:0] cov_value;
  logic [31:0] st_value;

  // Generator memory requests
  logic        gen_cov_rd;
  logic        gen_cov_wr;
  logic [9:0]  gen_cov_word;
  logic        gen_st_rd;
  logic        gen_st_wr;
  logic [7:0]  gen_st_word;
  logic        gen_wr_half;
  logic        gen_wr_host;

  // ===========================================================================
  // Operation generator
  // ===========================================================================

  logic        idle_host;
  logic        idle_meas;
  logic        idle_drop;
  logic        idle_time;
  logic [7:0]  geo_word;
  logic [7:0]  noise_word;
  logic [2:0]  s2_term;
  logic [5:0]  s2_col;
  logic [5:0]  s1_row;
  logic [5:0]  s1_col;
  logic [5:0]  index_row;
  logic [5:0]  index_col;
  logic [10:0] gen_value;
  logic [8:0]  chain_target;
  logic [5:0]  next_row;
  logic [2:0]  q_field;
  logic [5:0]  x_member;
  logic [5:0]  x_partner;

  assign idle_host = (phase == P_IDLE) && host_req && !host_ack;
  assign idle_meas = (phase == P_IDLE) && !idle_host && mq_valid;
  assign idle_drop = idle_meas && !(enable && mq_ok && mq_tx < 4'd12);
  assign idle_time = (phase == P_IDLE) && !idle_host && !idle_meas && tu_pending;

  // The take is combinational, so the merge removes exactly the entry sampled
  // here, keeps one that arrives in the same cycle, and presents the next
  // waiting measurement in the following cycle. A drop therefore never lets a
  // pending time update start ahead of a waiting measurement.
  assign mq_take = idle_meas;

  assign geo_word   = 8'd84 + (copy_sel ? 8'd18 : 8'd0) + 8'((6'(meas_tx) * 6'd3) >> 1);
  assign noise_word = 8'd120 + (copy_sel ? 8'd4 : 8'd0);
  assign s2_term    = 3'(step[4:2]);
  assign next_row   = row + 6'd1;

  always_comb begin
    case (s2_term)
      3'd0:    s2_col = 6'd0;
      3'd1:    s2_col = 6'd1;
      3'd2:    s2_col = 6'd2;
      3'd3:    s2_col = 6'd6;
      default: s2_col = amb_col;
    endcase
  end

  assign s1_row    = {row[3:0], step[1:0]};
  assign x_member  = member(step[3:2]);
  assign x_partner = partner(step[3:2]);

  always_comb begin
    case (chain)
      3'd0:    s1_col = 6'd0;
      3'd1:    s1_col = 6'd1;
      3'd2:    s1_col = 6'd2;
      3'd3:    s1_col = 6'd6;
      default: s1_col = amb_col;
    endcase
  end

  // One index unit serves every phase
  always_comb begin
    index_row = s1_row;
    index_col = s1_col;
    case (phase)
      P_TU_P3: begin
        index_row = (step[3:0] == 4'd0 || step[3:0] == 4'd1) ? member(row[1:0]) : partner(row[1:0]);
        index_col = (step[3:0] == 4'd1 || step[3:0] == 4'd5) ? member(col[1:0]) : partner(col[1:0]);
      end
      P_TU_P4: begin
        index_row = step[0] ? member(row[1:0]) : partner(row[1:0]);
        index_col = col;
      end
      P_TU_P5: begin
        index_row = col;
        index_col = col;
      end
      default: ;
    endcase
  end

  assign gen_value = value_index(index_row, index_col);

  // Value index of the element of the R block that a chain writes
  always_comb begin
    case ({row[1:0], col[1:0]})
      4'b0000: chain_target = 9'd0;
      4'b0001: chain_target = 9'd1;
      4'b0010: chain_target = 9'd2;
      4'b0011: chain_target = 9'd6;
      4'b0101: chain_target = 9'd56;
      4'b0110: chain_target = 9'd57;
      4'b0111: chain_target = 9'd61;
      4'b1010: chain_target = 9'd111;
      4'b1011: chain_target = 9'd115;
      default: chain_target = 9'd321;
    endcase
  end

  always_comb begin
    if (col == 6'd3) begin
      q_field = 3'd1;
    end else if (col == 6'd6) begin
      q_field = 3'd2;
    end else if (col == 6'd7) begin
      q_field = 3'd3;
    end else begin
      q_field = 3'd4;
    end
  end

  always_comb begin
    op_gen       = '0;
    gen_cov_rd   = 1'b0;
    gen_cov_wr   = 1'b0;
    gen_cov_word = '0;
    gen_st_rd    = 1'b0;
    gen_st_wr    = 1'b0;
    gen_st_word  = '0;
    gen_wr_half  = 1'b0;
    gen_wr_host  = 1'b0;

    case (phase)

      // Host access between operations
      P_HOST: begin
        if (step == 11'd0) begin
          gen_wr_host  = 1'b1;
          gen_wr_half  = host_index[0];
          gen_cov_word = host_index[10:1];
          gen_st_word  = host_index[8:1];
          if (host_cov) begin
            gen_cov_rd = ~host_write;
            gen_cov_wr = host_write;
          end else begin
            gen_st_rd = ~host_write;
            gen_st_wr = host_write;
          end
          op_gen.cov_bank = host_index[2:1];
          op_gen.cov_half = host_index[0];
          op_gen.st_half  = host_index[0];
          if (!host_write) begin
            op_gen.load = host_cov ? LD_RB_COV : LD_RB_ST;
          end
        end
      end

      // Reference, geometry, R, then the reference write-back
      P_MU_LOAD: begin
        case (step[2:0])
          3'd0: begin
            gen_st_rd      = 1'b1;
            gen_st_word    = 8'd128 + 8'(slot[5:1]);
            op_gen.st_half = slot[0];
            op_gen.load    = LD_REF;
          end
          3'd1: begin
            gen_st_rd   = 1'b1;
            gen_st_word = geo_word;
            op_gen.load = LD_GEO_A;
          end
          3'd2: begin
            gen_st_rd   = 1'b1;
            gen_st_word = geo_word + 8'd1;
            op_gen.load = LD_GEO_B;
          end
          3'd3: begin
            gen_st_rd      = 1'b1;
            gen_st_word    = noise_word;
            op_gen.st_half = 1'b0;
            op_gen.load    = LD_PR;
          end
          3'd4: begin
            gen_st_wr   = ref_write;
            gen_st_word = 8'd128 + 8'(slot[5:1]);
            gen_wr_half = slot[0];
          end
          default: ;
        endcase
      end

      // Measurement to FP32 by exact partial conversions
      P_MU_CONV: begin
        op_gen.b_sel = B_ONE;
        if (!rebase) begin
          case (step[3:0])
            4'd0: begin
              op_gen.issue = 1'b1;
              op_gen.a_sel = A_CONV;
              op_gen.c_sel = C_CONV;
              op_gen.wb    = WB_RA;
            end
            4'd1: begin
              op_gen.issue   = 1'b1;
              op_gen.a_sel   = A_CONV;
              op_gen.c_sel   = C_CONV;
              op_gen.conv_lo = 1'b1;
            end
            4'd5: begin
              op_gen.issue = 1'b1;
              op_gen.a_sel = A_RA;
              op_gen.c_sel = C_FMA;
              op_gen.wb    = WB_RB;
            end
            default: ;
          endcase
        end else begin
          case (step[3:0])
            4'd0: begin
              op_gen.issue  = 1'b1;
              op_gen.a_sel  = A_CONV;
              op_gen.c_sel  = C_CONV;
              op_gen.conv_d = 1'b1;
              op_gen.wb     = WB_RB;
            end
            4'd1: begin
              op_gen.issue   = 1'b1;
              op_gen.a_sel   = A_CONV;
              op_gen.c_sel   = C_CONV;
              op_gen.conv_d  = 1'b1;
              op_gen.conv_lo = 1'b1;
            end
            4'd2: begin
              op_gen.issue = 1'b1;
              op_gen.a_sel = A_CONV;
              op_gen.c_sel = C_CONV;
              op_gen.wb    = WB_RA;
            end
            4'd3: begin
              op_gen.issue   = 1'b1;
              op_gen.a_sel   = A_CONV;
              op_gen.c_sel   = C_CONV;
              op_gen.conv_lo = 1'b1;
            end
            4'd5: begin
              op_gen.issue = 1'b1;
              op_gen.a_sel = A_RB;
              op_gen.c_sel = C_FMA;
            end
            4'd7: begin
              op_gen.issue = 1'b1;
              op_gen.a_sel = A_RA;
              op_gen.c_sel = C_FMA;
              op_gen.wb    = WB_RB;
            end
            4'd9: begin
              // Ambiguity rebase, x = -D * 1.0 + x
              op_gen.issue   = 1'b1;
              op_gen.a_sel   = A_ONE;
              op_gen.b_sel   = B_FMA;
              op_gen.b_neg   = 1'b1;
              op_gen.c_sel   = C_ST;
              gen_st_rd      = 1'b1;
              gen_st_word    = 8'(amb_col[5:1]);
              op_gen.st_half = amb_col[0];
              op_gen.wb      = WB_ST_ONE;
              op_gen.wb_word = 10'(amb_col[5:1]);
              op_gen.wb_half = amb_col[0];
            end
            default: ;
          endcase
        end
      end

      // Step 1, four interleaved chains forwarded through the FMA
      P_MU_S1: begin
        gen_cov_rd      = 1'b1;
        gen_cov_word    = gen_value[10:1];
        op_gen.issue    = 1'b1;
        op_gen.a_sel    = A_COV;
        op_gen.cov_bank = gen_value[2:1];
        op_gen.cov_half = gen_value[0];
        case (chain)
          3'd0:    op_gen.b_sel = B_H0;
          3'd1:    op_gen.b_sel = B_H1;
          3'd2:    op_gen.b_sel = B_H2;
          default: op_gen.b_sel = B_ONE;
        endcase
        op_gen.c_sel = (chain == 3'd0) ? C_ZERO : C_FMA;
        if (chain == 3'd4) begin
          op_gen.wb      = s1_row[0] ? WB_ST_PAIR : WB_HOLD;
          op_gen.wb_word = 10'd28 + 10'(s1_row[5:1]);
        end
      end

      // Steps 2 to 4 and the gain factor g. S and y issue two cycles apart so
      // their reads miss the last u write-backs of step 1, and p_floor
      // replaces R in PR only after the S clamp.
      P_MU_S2: begin
        if (step[1:0] == 2'd0 && step < 11'd20) begin
          op_gen.issue   = 1'b1;
          op_gen.a_sel   = A_ST;
          gen_st_rd      = 1'b1;
          gen_st_word    = 8'd28 + 8'(s2_col[5:1]);
          op_gen.st_half = s2_col[0];
          op_gen.c_sel   = (s2_term == 3'd0) ? C_PR : C_FMA;
          op_gen.wb      = (s2_term == 3'd4) ? WB_S : WB_NONE;
        end else if (step[1:0] == 2'd2 && step < 11'd20) begin
          op_gen.issue   = 1'b1;
          op_gen.a_sel   = A_ST;
          op_gen.b_neg   = 1'b1;
          gen_st_rd      = 1'b1;
          gen_st_word    = 8'(s2_col[5:1]);
          op_gen.st_half = s2_col[0];
          op_gen.c_sel   = (s2_term == 3'd0) ? C_RB : C_FMA;
          op_gen.wb      = (s2_term == 3'd4) ? WB_H1 : WB_NONE;
        end
        if (step < 11'd20) begin
          case (s2_term)
            3'd0:    op_gen.b_sel = B_H0;
            3'd1:    op_gen.b_sel = B_H1;
            3'd2:    op_gen.b_sel = B_H2;
            default: op_gen.b_sel = B_ONE;
          endcase
        end
        case (step[5:0])
          6'd21: begin
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_H2;
            op_gen.b_sel = B_RA;
            op_gen.b_neg = 1'b1;
            op_gen.c_sel = C_TWO;
          end
          6'd22: begin
            gen_st_rd      = 1'b1;
            gen_st_word    = noise_word + 8'd2;
            op_gen.st_half = 1'b1;
            op_gen.load    = LD_PR;
          end
          6'd25: begin
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_H2;
            op_gen.b_sel = B_FMA;
            op_gen.c_sel = C_ZERO;
            op_gen.wb    = WB_H2;
          end
          6'd29: begin
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_RA;
            op_gen.b_sel = B_FMA;
            op_gen.b_neg = 1'b1;
            op_gen.c_sel = C_TWO;
          end
          6'd33: begin
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_H2;
            op_gen.b_sel = B_FMA;
            op_gen.c_sel = C_ZERO;
            op_gen.wb    = WB_H2;
          end
          6'd37: begin
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_H1;
            op_gen.b_sel = B_FMA;
            op_gen.c_sel = C_ZERO;
            op_gen.wb    = WB_H1;
          end
          default: ;
        endcase
      end

      // Step 5 in periods of four issues
      P_MU_S5: begin
        if (step < 11'd112) begin
          op_gen.issue = 1'b1;
          case (step[1:0])
            2'd0: begin
              op_gen.a_sel   = A_ST;
              op_gen.b_sel   = B_H2;
              op_gen.c_sel   = C_ZERO;
              gen_st_rd      = 1'b1;
              gen_st_word    = 8'd28 + 8'(step[6:2]);
              op_gen.st_half = 1'b0;
              op_gen.wb      = WB_HOLD;
            end
            2'd1: begin
              op_gen.a_sel   = A_ST;
              op_gen.b_sel   = B_H2;
              op_gen.c_sel   = C_ZERO;
              op_gen.st_half = 1'b1;
              op_gen.load    = LD_PAIR;
              op_gen.wb      = WB_ST_PAIR;
              op_gen.wb_word = 10'd56 + 10'(step[6:2]);
            end
            2'd2: begin
              op_gen.a_sel   = A_RA;
              op_gen.b_sel   = B_H1;
              op_gen.c_sel   = C_ST;
              gen_st_rd      = 1'b1;
              gen_st_word    = 8'(step[6:2]);
              op_gen.st_half = 1'b0;
              op_gen.wb      = WB_HOLD;
            end
            default: begin
              op_gen.a_sel   = A_RB;
              op_gen.b_sel   = B_H1;
              op_gen.c_sel   = C_ST;
              op_gen.st_half = 1'b1;
              op_gen.wb      = WB_ST_PAIR;
              op_gen.wb_word = 10'(step[6:2]);
            end
          endcase
        end else if (step == 11'd112) begin
          // K_0 for the first covariance row, between the last write-backs
          gen_st_rd      = 1'b1;
          gen_st_word    = 8'd56;
          op_gen.st_half = 1'b0;
          op_gen.load    = LD_RA_ST;
        end
      end

      // Step 6 read-modify-write
      P_MU_S6: begin
        op_gen.issue    = 1'b1;
        op_gen.b_sel    = B_RA;
        op_gen.b_neg    = 1'b1;
        op_gen.c_sel    = C_COV;
        op_gen.cov_bank = step[2:1];
        op_gen.cov_half = step[0];
        gen_cov_rd      = ~step[0];
        gen_cov_word    = step[10:1];
        op_gen.diag     = (row == col);
        op_gen.wb       = step[0] ? WB_COV_PAIR : WB_HOLD;
        op_gen.wb_word  = step[10:1];
        op_gen.last     = (step == 11'd1595);

        // u_k comes from the state memory when its word is new, else from RB
        if (!col[0] || row == col) begin
          op_gen.a_sel   = A_ST;
          gen_st_rd      = 1'b1;
          gen_st_word    = 8'd28 + 8'(col[5:1]);
          op_gen.st_half = col[0];
          op_gen.load    = col[0] ? LD_NONE : LD_RB_HI;
        end else begin
          op_gen.a_sel = A_RB;
          if (col == 6'd55) begin
            // K of the next row, read in the last issue of this row
            gen_st_rd      = 1'b1;
            gen_st_word    = 8'd56 + 8'(next_row[5:1]);
            op_gen.st_half = next_row[0];
            op_gen.load    = LD_RA_ST;
          end
        end
      end

      // Time update dt and dt^2
      P_TU_LOAD: begin
        if (step[2:0] == 3'd0) begin
          gen_st_rd      = 1'b1;
          gen_st_word    = noise_word + 8'd3;
          op_gen.st_half = 1'b0;
          op_gen.load    = LD_DT;
        end else if (step[2:0] == 3'd4) begin
          op_gen.issue = 1'b1;
          op_gen.a_sel = A_RB;
          op_gen.b_sel = B_H0;
          op_gen.c_sel = C_ZERO;
          op_gen.wb    = WB_H1;
        end
      end

      // Time update step 2
      P_TU_X: begin
        if (step[1:0] == 2'd0) begin
          gen_st_rd      = 1'b1;
          gen_st_word    = 8'(x_partner[5:1]);
          op_gen.st_half = x_partner[0];
          op_gen.load    = LD_RB_ST;
        end else if (step[1:0] == 2'd1) begin
          op_gen.issue   = 1'b1;
          op_gen.a_sel   = A_RB;
          op_gen.b_sel   = B_H0;
          op_gen.c_sel   = C_ST;
          gen_st_rd      = 1'b1;
          gen_st_word    = 8'(x_member[5:1]);
          op_gen.st_half = x_member[0];
          op_gen.wb      = WB_ST_ONE;
          op_gen.wb_word = 10'(x_member[5:1]);
          op_gen.wb_half = x_member[0];
        end
      end

      // Time update step 3, block of R
      P_TU_P3: begin
        op_gen.b_sel    = B_H0;
        gen_cov_word    = gen_value[10:1];
        op_gen.cov_bank = gen_value[2:1];
        op_gen.cov_half = gen_value[0];
        case (step[3:0])
          4'd0: begin
            gen_cov_rd  = 1'b1;
            op_gen.load = LD_RB_COV;
          end
          4'd1: begin
            gen_cov_rd   = 1'b1;
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_RB;
            op_gen.c_sel = C_COV;
          end
          4'd5: begin
            gen_cov_rd   = 1'b1;
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_COV;
            op_gen.c_sel = C_FMA;
          end
          4'd9: begin
            gen_cov_rd     = 1'b1;
            op_gen.issue   = 1'b1;
            op_gen.a_sel   = A_COV;
            op_gen.b_sel   = B_H1;
            op_gen.c_sel   = C_FMA;
            op_gen.wb      = WB_COV_ONE;
            op_gen.wb_word = 10'(chain_target[8:1]);
            op_gen.wb_half = chain_target[0];
          end
          default: ;
        endcase
      end

      // Time update step 4, cross terms
      P_TU_P4: begin
        op_gen.b_sel = B_H0;
        if (step[1:0] == 2'd0) begin
          gen_cov_rd      = 1'b1;
          gen_cov_word    = gen_value[10:1];
          op_gen.cov_bank = gen_value[2:1];
          op_gen.cov_half = gen_value[0];
          op_gen.load     = LD_RB_COV;
        end else if (step[1:0] == 2'd1) begin
          gen_cov_rd      = 1'b1;
          gen_cov_word    = gen_value[10:1];
          op_gen.cov_bank = gen_value[2:1];
          op_gen.cov_half = gen_value[0];
          op_gen.issue    = 1'b1;
          op_gen.a_sel    = A_RB;
          op_gen.c_sel    = C_COV;
          op_gen.wb       = WB_COV_ONE;
          op_gen.wb_word  = gen_value[10:1];
          op_gen.wb_half  = gen_value[0];
        end
      end

      // Time update step 5, process noise
      P_TU_P5: begin
        if (step[1:0] == 2'd0) begin
          if (col == 6'd3 || col == 6'd6 || col == 6'd7 || col == 6'd8) begin
            gen_st_rd      = 1'b1;
            gen_st_word    = noise_word + 8'(q_field[2:1]);
            op_gen.st_half = q_field[0];
            op_gen.load    = LD_H2;
          end
        end else if (step[1:0] == 2'd1) begin
          gen_cov_rd      = 1'b1;
          gen_cov_word    = gen_value[10:1];
          op_gen.cov_bank = gen_value[2:1];
          op_gen.cov_half = gen_value[0];
          op_gen.issue    = 1'b1;
          op_gen.a_sel    = A_H2;
          op_gen.b_sel    = B_ONE;
          op_gen.c_sel    = C_COV;
          op_gen.wb       = WB_COV_ONE;
          op_gen.wb_word  = gen_value[10:1];
          op_gen.wb_half  = gen_value[0];
        end
      end

      // State record x pairs
      P_REC: begin
        if (rec_fetch && step[1:0] == 2'd0) begin
          gen_st_rd   = 1'b1;
          gen_st_word = 8'(rec_word[3:1]);
          op_gen.load = LD_PAIR;
        end
      end

      default: ;
    endcase
  end

  // ===========================================================================
  // Phase sequencing
  // ===========================================================================

  logic op_start;
  logic rec_take;

  assign op_start = (idle_meas && !idle_drop) || idle_time;
  // The record is built into its buffer at the engine's own pace.
  assign rec_take = (phase == P_REC) && !rec_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= P_IDLE;
      step      <= '0;
      row       <= '0;
      col       <= '0;
      chain     <= '0;
      tu_op     <= 1'b0;
      rec_word  <= '0;
      rec_fetch <= 1'b0;
    end else begin
      step <= step + 11'd1;
      case (phase)
        P_IDLE: begin
          step <= '0;
          if (idle_host) begin
            phase <= P_HOST;
          end else if (idle_meas && !idle_drop) begin
            phase <= P_MU_LOAD;
            tu_op <= 1'b0;
          end else if (idle_time) begin
            phase <= P_TU_LOAD;
            tu_op <= 1'b1;
          end
        end

        // host_req is still high in the acknowledge cycle
        P_HOST: begin
          if ((host_write && step == 11'd1) || step == 11'd4) begin
            phase <= P_IDLE;
          end
        end

        P_MU_LOAD: begin
          if (step == 11'd4) begin
            phase <= P_MU_CONV;
            step  <= '0;
          end
        end

        P_MU_CONV: begin
          if ((!rebase && step == 11'd5) || step == 11'd9) begin
            phase <= P_MU_S1;
            step  <= '0;
            row   <= '0;
            chain <= '0;
          end
        end

        P_MU_S1: begin
          if (step[1:0] == 2'd3) begin
            if (chain == 3'd4) begin
              chain <= '0;
              row   <= row + 6'd1;
            end else begin
              chain <= chain + 3'd1;
            end
          end
          if (step == 11'd279) begin
            phase <= P_MU_S2;
            step  <= '0;
          end
        end

        P_MU_S2: begin
          if (step == 11'd39) begin
            phase <= P_MU_S5;
            step  <= '0;
          end
        end

        P_MU_S5: begin
          if (step == 11'd113) begin
            phase <= P_MU_S6;
            step  <= '0;
            row   <= '0;
            col   <= '0;
          end
        end

        P_MU_S6: begin
          if (col == 6'd55) begin
            row <= next_row;
            col <= next_row;
          end else begin
            col <= col + 6'd1;
          end
          if (step == 11'd1595) begin
            phase <= P_DRAIN;
            step  <= '0;
          end
        end

        P_TU_LOAD: begin
          if (step == 11'd4) begin
            phase <= P_TU_X;
            step  <= '0;
          end
        end

        P_TU_X: begin
          if (step == 11'd15) begin
            phase <= P_TU_P3;
            step  <= '0;
            row   <= '0;
            col   <= '0;
          end
        end

        // Chains start 11 cycles apart. One spare cycle after the last chain
        // keeps its write clear of the reads of step 4.
        P_TU_P3: begin
          if (step == 11'd10) begin
            step <= '0;
            if (col[1:0] != 2'd3) begin
              col <= col + 6'd1;
            end else if (row[1:0] != 2'd3) begin
              row <= next_row;
              col <= next_row;
            end else begin
              step <= 11'd11;
            end
          end else if (step == 11'd11) begin
            phase <= P_TU_P4;
            step  <= '0;
            row   <= '0;
            col   <= 6'd3;
          end
        end

        P_TU_P4: begin
          if (step[1:0] == 2'd3) begin
            if (col == 6'd55) begin
              col <= 6'd3;
              row <= next_row;
              if (row[1:0] == 2'd3) begin
                phase <= P_TU_P5;
                step  <= '0;
              end
            end else if (col == 6'd5) begin
              col <= 6'd7;
            end else begin
              col <= col + 6'd1;
            end
          end
        end

        P_TU_P5: begin
          if (step[1:0] == 2'd3) begin
            col <= col + 6'd1;
            if (col == 6'd55) begin
              phase <= P_DRAIN;
              step  <= '0;
            end
          end
        end

        // Wait for the last write-back to leave the pipeline
        P_DRAIN: begin
          if (step == 11'd9) begin
            if (tu_op && !record_full) begin
              phase     <= P_REC;
              rec_word  <= '0;
              rec_fetch <= 1'b0;
            end else begin
              phase <= P_IDLE;
            end
            step <= '0;
          end
        end

        P_REC: begin
          if (rec_fetch) begin
            if (step[1:0] == 2'd3) begin
              rec_fetch <= 1'b0;
            end
          end else begin
            step <= '0;
            if (rec_take) begin
              rec_word  <= rec_word + 4'd1;
              rec_fetch <= (rec_word[0] == 1'b0) && (rec_word < 4'd8);
              if (rec_word == 4'd9) begin
                phase <= P_IDLE;
              end
            end
          end
        end

        default: begin
          phase <= P_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Operation context and host bookkeeping
  // ===========================================================================

  assign meas_load = idle_meas || idle_time;

  lib_clock_gate u_gate_meas (
    .clk         (clk),
    .enable      (meas_load),
    .test_enable (scan_en),
    .gclk        (gclk_meas)
  );

  // The frame number of a time update rides in the low measurement bits
  always_ff @(posedge gclk_meas or negedge rst_n) begin
    if (!rst_n) begin
      meas_phase <= '0;
      meas_ant   <= '0;
      meas_tx    <= '0;
    end else if (idle_time) begin
      meas_phase <= {48'd0, frame_number};
      meas_ant   <= '0;
      meas_tx    <= '0;
    end else begin
      meas_phase <= mq_phase;
      meas_ant   <= mq_ch;
      meas_tx    <= mq_tx;
    end
  end

  logic        ref_diff_big;
  logic [31:0] ref_diff;

  assign ref_diff     = meas_phase[63:32] - st_value;
  assign ref_diff_big = (ref_diff[31:15] != 17'd0) && (ref_diff[31:15] != 17'h1FFFF);

  logic [15:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tu_pending     <= 1'b0;
      copy_sel       <= 1'b0;
      commit_pending <= 1'b0;
      rebase         <= 1'b0;
      ref_write      <= 1'b0;
      ref_set        <= '0;
      host_ack       <= 1'b0;
      wait_count     <= '0;
      host_wait_max  <= '0;
    end else begin
      if (!enable) begin
        tu_pending <= 1'b0;
      end else if (frame_start) begin
        tu_pending <= 1'b1;
      end else if (idle_time) begin
        tu_pending <= 1'b0;
      end

      copy_sel       <= copy_sel ^ (op_start & commit_pending);
      commit_pending <= (commit_pending & ~op_start) | commit;

      if (op_i.load == LD_REF) begin
        rebase    <= slot_ref_set & ref_diff_big;
        ref_write <= ~slot_ref_set | ref_diff_big;
      end

      ref_set <= ref_set | ref_mark;

      host_ack <= (phase == P_HOST) && ((host_write && step == 11'd0) || (!host_write && step == 11'd3));

      // A request withdrawn after an AXI reset ends without an acknowledge,
      // so the count also clears whenever no request waits.
      if (host_ack) begin
        wait_count <= '0;
        if (wait_count > host_wait_max) begin
          host_wait_max <= wait_count;
        end
      end else if (!host_req) begin
        wait_count <= '0;
      end else if (wait_count != 16'hFFFF) begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  assign host_rdata = reg_rb;
  assign busy       = (phase != P_IDLE) && (phase != P_HOST);

  // ===========================================================================
  // Pipeline stages
  // ===========================================================================

  tag_t tag_i;

  assign tag_i = '{wb: op_i.wb, wb_word: op_i.wb_word, wb_half: op_i.wb_half,
                   diag: op_i.diag, last: op_i.last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_a   <= '0;
      op_m   <= '0;
      op_i   <= '0;
      tag_f1 <= '0;
      tag_f2 <= '0;
      tag_f3 <= '0;
      w_wb   <= WB_NONE;
      w_diag <= 1'b0;
      w_last <= 1'b0;
    end else begin
      op_a   <= op_gen;
      op_m   <= op_a;
      op_i   <= op_m;
      tag_f1 <= op_i.issue ? tag_i : '0;
      tag_f2 <= tag_f1;
      tag_f3 <= tag_f2;
      w_wb   <= tag_f3.wb;
      w_diag <= tag_f3.diag;
      w_last <= tag_f3.last;
    end
  end

  // ===========================================================================
  // Memory ports
  // ===========================================================================

  logic       cov_rd_q;
  logic       cov_wr_q;
  logic [1:0] cov_bank_q;
  logic [7:0] cov_addr_q;
  logic [1:0] cov_mask_q;
  logic       st_rd_q;
  logic       st_wr_q;
  logic [7:0] st_addr_q;
  logic [1:0] st_mask_q;
  logic       wr_host_q;
  logic       wr_ref_q;
  logic       wr_pair_q;

  logic       w_cov;
  logic       w_st;
  logic       w_pair;

  assign w_cov  = (tag_f3.wb == WB_COV_PAIR) || (tag_f3.wb == WB_COV_ONE);
  assign w_st   = (tag_f3.wb == WB_ST_PAIR) || (tag_f3.wb == WB_ST_ONE);
  assign w_pair = (tag_f3.wb == WB_COV_PAIR) || (tag_f3.wb == WB_ST_PAIR);

  // At most one write is made in a cycle, so both memories share its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_rd_q   <= 1'b0;
      cov_wr_q   <= 1'b0;
      cov_bank_q <= '0;
      cov_addr_q <= '0;
      cov_mask_q <= '0;
      st_rd_q    <= 1'b0;
      st_wr_q    <= 1'b0;
      st_addr_q  <= '0;
      st_mask_q  <= '0;
      wr_host_q  <= 1'b0;
      wr_ref_q   <= 1'b0;
      wr_pair_q  <= 1'b0;
    end else begin
      cov_rd_q <= gen_cov_rd;
      cov_wr_q <= gen_cov_wr | w_cov;
      if (w_cov) begin
        cov_bank_q <= tag_f3.wb_word[1:0];
        cov_addr_q <= tag_f3.wb_word[9:2];
        cov_mask_q <= w_pair ? 2'b11 : {tag_f3.wb_half, ~tag_f3.wb_half};
      end else begin
        cov_bank_q <= gen_cov_word[1:0];
        cov_addr_q <= gen_cov_word[9:2];
        cov_mask_q <= {gen_wr_half, ~gen_wr_half};
      end

      st_rd_q <= gen_st_rd;
      st_wr_q <= gen_st_wr | w_st;
      if (w_st) begin
        st_addr_q <= tag_f3.wb_word[7:0];
        st_mask_q <= w_pair ? 2'b11 : {tag_f3.wb_half, ~tag_f3.wb_half};
      end else begin
        st_addr_q <= gen_st_word;
        st_mask_q <= {gen_wr_half, ~gen_wr_half};
      end

      wr_host_q <= gen_wr_host;
      wr_ref_q  <= gen_st_wr & ~gen_wr_host;
      wr_pair_q <= w_pair;
    end
  end

  // Write data
  logic        clamp_hit;
  logic [31:0] result_out;
  logic [63:0] write_word;

  assign clamp_hit  = fp_below(fma_result, reg_pr);
  assign result_out = (w_diag && clamp_hit) ? reg_pr : fma_result;

  always_comb begin
    if (wr_host_q) begin
      write_word = {host_wdata, host_wdata};
    end else if (wr_ref_q) begin
      write_word = {meas_phase[63:32], meas_phase[63:32]};
    end else if (wr_pair_q) begin
      write_word = {result_out, reg_hold};
    end else begin
      write_word = {result_out, result_out};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign cov_men[bank]             = (cov_rd_q | cov_wr_q) && (cov_bank_q == 2'(bank));
    assign cov_wen[bank]             = cov_wr_q && (cov_bank_q == 2'(bank));
    assign cov_ren[bank]             = cov_rd_q && (cov_bank_q == 2'(bank));
    assign cov_addr[8*bank +: 8]     = cov_addr_q;
    assign cov_din[64*bank +: 64]    = write_word;
    assign cov_bm[64*bank +: 64]     = {{32{cov_mask_q[1]}}, {32{cov_mask_q[0]}}};
  end

  assign st_men  = st_rd_q | st_wr_q;
  assign st_wen  = st_wr_q;
  assign st_ren  = st_rd_q;
  assign st_addr = st_addr_q;
  assign st_din  = write_word;
  assign st_bm   = {{32{st_mask_q[1]}}, {32{st_mask_q[0]}}};

  // ===========================================================================
  // Issue stage operands
  // ===========================================================================


  assign cov_bank_word = cov_dout[64*op_i.cov_bank +: 64];
  assign cov_value     = op_i.cov_half ? cov_bank_word[63:32] : cov_bank_word[31:0];
  assign st_value      = op_i.st_half ? st_dout[63:32] : st_dout[31:0];

  // The measurement is converted without a normalizer. The halves V[47:24]
  // and V[23:0] of the 48-bit value enter as FP32 numbers with an offset
  // that the addend removes exactly, and a third FMA adds the two halves
  // with the one rounding. The rebase integer D uses the same path at 2^0.
  logic [47:0] conv_value;
  logic [7:0]  conv_exp_high;
  logic [7:0]  conv_exp_low;
  logic [31:0] conv_a;
  logic [31:0] conv_c;

  always_comb begin
    if (op_i.conv_d) begin
      conv_value    = {{16{reg_ra[31]}}, reg_ra};
      conv_exp_high = 8'd174;
      conv_exp_low  = 8'd150;
    end else begin
      conv_value    = rebase ? {16'd0, meas_phase[31:0]} : {reg_ra[15:0], meas_phase[31:0]};
      conv_exp_high = 8'd142;
      conv_exp_low  = 8'd118;
    end
    if (op_i.conv_lo) begin
      conv_a = {1'b0, conv_exp_low, conv_value[22:0]};
      conv_c = conv_value[23] ? 32'd0 : {1'b1, conv_exp_low, 23'd0};
    end else begin
      conv_a = {1'b0, conv_exp_high, conv_value[46:24]};
      conv_c = {1'b1, conv_exp_high + 8'(conv_value[47]), 23'd0};
    end
  end

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] b_value;

  always_comb begin
    case (op_i.a_sel)
      A_COV:   operand_a = cov_value;
      A_ST:    operand_a = st_value;
      A_RA:    operand_a = reg_ra;
      A_RB:    operand_a = reg_rb;
      A_H1:    operand_a = reg_h1;
      A_H2:    operand_a = reg_h2;
      A_CONV:  operand_a = conv_a;
      default: operand_a = FP_ONE;
    endcase

    case (op_i.b_sel)
      B_H0:    b_value = reg_h0;
      B_H1:    b_value = reg_h1;
      B_H2:    b_value = reg_h2;
      B_FMA:   b_value = fma_result;
      B_RA:    b_value = reg_ra;
      default: b_value = FP_ONE;
    endcase
    operand_b = {b_value[31] ^ op_i.b_neg, b_value[30:0]};

    case (op_i.c_sel)
      C_FMA:   operand_c = fma_result;
      C_PR:    operand_c = reg_pr;
      C_RB:    operand_c = reg_rb;
      C_ST:    operand_c = st_value;
      C_COV:   operand_c = cov_value;
      C_CONV:  operand_c = conv_c;
      C_TWO:   operand_c = FP_TWO;
      default: operand_c = 32'd0;
    endcase
  end

  kf_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (op_i.issue),
    .a         (operand_a),
    .b         (operand_b),
    .c         (operand_c),
    .out_valid (fma_valid),
    .result    (fma_result)
  );

  // ===========================================================================
  // Datapath registers
  // ===========================================================================

  logic        s_clamp;
  logic [31:0] s_clamped;

  assign s_clamp   = (w_wb == WB_S) && clamp_hit;
  assign s_clamped = clamp_hit ? reg_pr : fma_result;

  logic load_ra;
  logic load_rb;
  logic load_h0;
  logic load_h1;
  logic load_h2;
  logic load_pr;
  logic load_hold;

  assign load_ra   = (op_i.load == LD_REF) || (op_i.load == LD_RA_ST) || (op_i.load == LD_PAIR)
                   || (w_wb == WB_RA) || (w_wb == WB_S);
  assign load_rb   = (op_i.load == LD_RB_ST) || (op_i.load == LD_RB_COV) || (op_i.load == LD_PAIR)
                   || (op_i.load == LD_RB_HI) || (op_i.load == LD_DT) || (w_wb == WB_RB);
  assign load_h0   = (op_i.load == LD_GEO_A) || (op_i.load == LD_DT);
  assign load_h1   = (op_i.load == LD_GEO_A && !meas_tx[0]) || (op_i.load == LD_GEO_B && meas_tx[0])
                   || (w_wb == WB_H1);
  assign load_h2   = (op_i.load == LD_GEO_B) || (op_i.load == LD_H2)
                   || (w_wb == WB_H2) || (w_wb == WB_S);
  assign load_pr   = (op_i.load == LD_PR);
  assign load_hold = (w_wb == WB_HOLD);

  logic gclk_ra;
  logic gclk_rb;
  logic gclk_h0;
  logic gclk_h1;
  logic gclk_h2;
  logic gclk_pr;
  logic gclk_hold;

  lib_clock_gate u_gate_ra   (.clk(clk), .enable(load_ra),   .test_enable(scan_en), .gclk(gclk_ra));
  lib_clock_gate u_gate_rb   (.clk(clk), .enable(load_rb),   .test_enable(scan_en), .gclk(gclk_rb));
  lib_clock_gate u_gate_h0   (.clk(clk), .enable(load_h0),   .test_enable(scan_en), .gclk(gclk_h0));
  lib_clock_gate u_gate_h1   (.clk(clk), .enable(load_h1),   .test_enable(scan_en), .gclk(gclk_h1));
  lib_clock_gate u_gate_h2   (.clk(clk), .enable(load_h2),   .test_enable(scan_en), .gclk(gclk_h2));
  lib_clock_gate u_gate_pr   (.clk(clk), .enable(load_pr),   .test_enable(scan_en), .gclk(gclk_pr));
  lib_clock_gate u_gate_hold (.clk(clk), .enable(load_hold), .test_enable(scan_en), .gclk(gclk_hold));

  always_ff @(posedge gclk_ra or negedge rst_n) begin
    if (!rst_n) begin
      reg_ra <= '0;
    end else if (w_wb == WB_S) begin
      reg_ra <= s_clamped;
    end else if (w_wb == WB_RA) begin
      reg_ra <= fma_result;
    end else if (op_i.load == LD_REF) begin
      reg_ra <= slot_ref_set ? ref_diff : 32'd0;
    end else if (op_i.load == LD_PAIR) begin
      reg_ra <= st_dout[31:0];
    end else begin
      reg_ra <= st_value;
    end
  end

  always_ff @(posedge gclk_rb or negedge rst_n) begin
    if (!rst_n) begin
      reg_rb <= '0;
    end else if (w_wb == WB_RB) begin
      reg_rb <= fma_result;
    end else if (op_i.load == LD_RB_COV) begin
      reg_rb <= cov_value;
    end else if (op_i.load == LD_PAIR || op_i.load == LD_RB_HI) begin
      reg_rb <= st_dout[63:32];
    end else if (op_i.load == LD_DT) begin
      reg_rb <= st_dout[31:0];
    end else begin
      reg_rb <= st_value;
    end
  end

  always_ff @(posedge gclk_h0 or negedge rst_n) begin
    if (!rst_n) begin
      reg_h0 <= '0;
    end else if (op_i.load == LD_GEO_A && meas_tx[0]) begin
      reg_h0 <= st_dout[63:32];
    end else begin
      reg_h0 <= st_dout[31:0];
    end
  end

  always_ff @(posedge gclk_h1 or negedge rst_n) begin
    if (!rst_n) begin
      reg_h1 <= '0;
    end else if (w_wb == WB_H1) begin
      reg_h1 <= fma_result;
    end else if (op_i.load == LD_GEO_A) begin
      reg_h1 <= st_dout[63:32];
    end else begin
      reg_h1 <= st_dout[31:0];
    end
  end

  always_ff @(posedge gclk_h2 or negedge rst_n) begin
    if (!rst_n) begin
      reg_h2 <= '0;
    end else if (w_wb == WB_S) begin
      reg_h2 <= recip_seed(s_clamped[30:17]);
    end else if (w_wb == WB_H2) begin
      reg_h2 <= fma_result;
    end else if (op_i.load == LD_GEO_B && !meas_tx[0]) begin
      reg_h2 <= st_dout[31:0];
    end else if (op_i.load == LD_GEO_B) begin
      reg_h2 <= st_dout[63:32];
    end else begin
      reg_h2 <= st_value;
    end
  end

  always_ff @(posedge gclk_pr or negedge rst_n) begin
    if (!rst_n) begin
      reg_pr <= '0;
    end else begin
      reg_pr <= st_value;
    end
  end

  always_ff @(posedge gclk_hold or negedge rst_n) begin
    if (!rst_n) begin
      reg_hold <= '0;
    end else begin
      reg_hold <= result_out;
    end
  end

  // ===========================================================================
  // Status, counters and the cycle count of an update
  // ===========================================================================

  logic        record_clamp_s;
  logic        record_clamp_floor;
  logic        record_rebase;
  logic        floor_clamp;
  logic        rebase_flag;
  logic [11:0] update_cycles;
  logic [11:0] update_length;
  logic [11:0] longest_update;

  assign floor_clamp   = w_diag && clamp_hit && fma_valid;
  assign rebase_flag   = (phase == P_MU_LOAD) && (step == 11'd4) && rebase;
  assign update_length = update_cycles - 12'd7;
  assign max_cycles    = {4'd0, longest_update};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_s            <= 1'b0;
      clamp_floor        <= 1'b0;
      rebase_seen        <= 1'b0;
      record_clamp_s     <= 1'b0;
      record_clamp_floor <= 1'b0;
      record_rebase      <= 1'b0;
      update_count       <= '0;
      longest_update     <= '0;
      update_cycles      <= '0;
    end else begin
      clamp_s     <= (clamp_s & ~status_clear[0]) | s_clamp;
      clamp_floor <= (clamp_floor & ~status_clear[1]) | floor_clamp;
      rebase_seen <= (rebase_seen & ~status_clear[2]) | rebase_flag;

      if (phase == P_REC && rec_take && rec_word == 4'd9) begin
        record_clamp_s     <= s_clamp;
        record_clamp_floor <= floor_clamp;
        record_rebase      <= rebase_flag;
      end else begin
        record_clamp_s     <= record_clamp_s | s_clamp;
        record_clamp_floor <= record_clamp_floor | floor_clamp;
        record_rebase      <= record_rebase | rebase_flag;
      end

      // The count runs from the first issue, 8 cycles after the start, to
      // the cycle that drives the last covariance write.
      if (phase == P_MU_LOAD && step == 11'd0) begin
        update_cycles <= 12'd1;
      end else if (update_cycles != 12'hFFF) begin
        update_cycles <= update_cycles + 12'd1;
      end

      if (w_last && fma_valid) begin
        update_count <= update_count + 16'd1;
        if (update_length > longest_update) begin
          longest_update <= update_length;
        end
      end
    end
  end

  // ===========================================================================
  // State record
  // ===========================================================================

  // The engine never waits for the stream. It fills a one-record buffer,
  // and a time update that ends while the buffer is still full sends none.

  always_comb begin
    if (rec_word == 4'd0) begin
      record_word = {4'd3, 12'd0, meas_phase[15:0]};
    end else if (rec_word == 4'd9) begin
      record_word = {13'd0, record_rebase, record_clamp_floor, record_clamp_s, update_count};
    end else if (rec_word[0]) begin
      record_word = reg_ra;
    end else begin
      record_word = reg_rb;
    end
  end

  lib_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (rec_take),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 10; index++) begin
        record_buffer[index] <= 32'd0;
      end
    end else begin
      for (int index = 0; index < 10; index++) begin
        if (rec_word == 4'(index)) begin
          record_buffer[index] <= record_word;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_full <= 1'b0;
      record_out  <= '0;
    end else begin
      if (rec_take && rec_word == 4'd9) begin
        record_full <= 1'b1;
        record_out  <= '0;
      end else if (rec_valid && rec_ready) begin
        record_out <= record_out + 4'd1;
        if (record_out == 4'd9) begin
          record_full <= 1'b0;
        end
      end
    end
  end

  assign rec_valid = record_full;
  assign rec_last  = (record_out == 4'd9);

  always_comb begin
    rec_data = 32'd0;
    for (int index = 0; index < 10; index++) begin
      if (record_out == 4'(index)) begin
        rec_data = record_buffer[index];
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  /* verilator lint_off SYNCASYNCNET */
  // A write-back and a generated access never meet on one memory port
  assert property (@(posedge clk) disable iff (!rst_n) !(w_cov && (gen_cov_rd || gen_cov_wr)));
  assert property (@(posedge clk) disable iff (!rst_n) !(w_st && (gen_st_rd || gen_st_wr)));

  // No bank is read and written in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) (cov_ren & cov_wen) == 4'd0);

  // Step 6 writes each covariance word at most 8 cycles after its read
  logic       pair_write;
  logic [9:0] access_word;

  assign pair_write  = cov_wr_q && wr_pair_q;
  assign access_word = {cov_addr_q, cov_bank_q};

  assert property (@(posedge clk) disable iff (!rst_n)
    pair_write |-> ($past(cov_rd_q, 1) && $past(access_word, 1) == access_word)
                || ($past(cov_rd_q, 2) && $past(access_word, 2) == access_word)
                || ($past(cov_rd_q, 3) && $past(access_word, 3) == access_word)
                || ($past(cov_rd_q, 4) && $past(access_word, 4) == access_word)
                || ($past(cov_rd_q, 5) && $past(access_word, 5) == access_word)
                || ($past(cov_rd_q, 6) && $past(access_word, 6) == access_word)
                || ($past(cov_rd_q, 7) && $past(access_word, 7) == access_word)
                || ($past(cov_rd_q, 8) && $past(access_word, 8) == access_word));
  /* verilator lint_on SYNCASYNCNET */

endmodule
