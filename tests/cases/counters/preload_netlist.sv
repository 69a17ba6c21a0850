// ===========================================================================
// preload_netlist.sv : register preload of the channel netlist
// ===========================================================================

// Each task starts at a falling clock edge and forces the D pin of every
// flop of its registers until the next one, so the flops take the values at
// the rising edge between them. With scan_en at 0 the flops read D. The
// register's value is read from the flops' outputs.
module counters_preload;

  logic [15:0] missed_value;
  logic [15:0] lost_value;
  logic [15:0] aborts_value;
  logic [4:0]  pointer_value;

  function automatic logic [15:0] missed_register();
    return {counters_tb.dut.\u_ctrl.missed_count[15] , counters_tb.dut.\u_ctrl.missed_count[14] ,
            counters_tb.dut.\u_ctrl.missed_count[13] , counters_tb.dut.\u_ctrl.missed_count[12] ,
            counters_tb.dut.\u_ctrl.missed_count[11] , counters_tb.dut.\u_ctrl.missed_count[10] ,
            counters_tb.dut.\u_ctrl.missed_count[9] , counters_tb.dut.\u_ctrl.missed_count[8] ,
            counters_tb.dut.\u_ctrl.missed_count[7] , counters_tb.dut.\u_ctrl.missed_count[6] ,
            counters_tb.dut.\u_ctrl.missed_count[5] , counters_tb.dut.\u_ctrl.missed_count[4] ,
            counters_tb.dut.\u_ctrl.missed_count[3] , counters_tb.dut.\u_ctrl.missed_count[2] ,
            counters_tb.dut.\u_ctrl.missed_count[1] , counters_tb.dut.\u_ctrl.missed_count[0] };
  endfunction

  task automatic load_missed(input logic [15:0] value);
    missed_value = value;
    force counters_tb.dut.\u_ctrl.missed_count[0]$_DFF_PN0_ .D = missed_value[0];
    force counters_tb.dut.\u_ctrl.missed_count[1]$_DFF_PN0_ .D = missed_value[1];
    force counters_tb.dut.\u_ctrl.missed_count[2]$_DFF_PN0_ .D = missed_value[2];
    force counters_tb.dut.\u_ctrl.missed_count[3]$_DFF_PN0_ .D = missed_value[3];
    force counters_tb.dut.\u_ctrl.missed_count[4]$_DFF_PN0_ .D = missed_value[4];
    force counters_tb.dut.\u_ctrl.missed_count[5]$_DFF_PN0_ .D = missed_value[5];
    force counters_tb.dut.\u_ctrl.missed_count[6]$_DFF_PN0_ .D = missed_value[6];
    force counters_tb.dut.\u_ctrl.missed_count[7]$_DFF_PN0_ .D = missed_value[7];
    force counters_tb.dut.\u_ctrl.missed_count[8]$_DFF_PN0_ .D = missed_value[8];
    force counters_tb.dut.\u_ctrl.missed_count[9]$_DFF_PN0_ .D = missed_value[9];
    force counters_tb.dut.\u_ctrl.missed_count[10]$_DFF_PN0_ .D = missed_value[10];
    force counters_tb.dut.\u_ctrl.missed_count[11]$_DFF_PN0_ .D = missed_value[11];
    force counters_tb.dut.\u_ctrl.missed_count[12]$_DFF_PN0_ .D = missed_value[12];
    force counters_tb.dut.\u_ctrl.missed_count[13]$_DFF_PN0_ .D = missed_value[13];
    force counters_tb.dut.\u_ctrl.missed_count[14]$_DFF_PN0_ .D = missed_value[14];
    force counters_tb.dut.\u_ctrl.missed_count[15]$_DFF_PN0_ .D = missed_value[15];
    @(negedge counters_tb.clk);
    release counters_tb.dut.\u_ctrl.missed_count[0]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[1]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[2]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[3]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[4]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[5]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[6]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[7]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[8]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[9]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[10]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[11]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[12]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[13]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[14]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.missed_count[15]$_DFF_PN0_ .D;
  endtask

  task automatic load_lost_aborts(input logic [15:0] lost, input logic [15:0] aborts);
    lost_value   = lost;
    aborts_value = aborts;
    force counters_tb.dut.\u_ctrl.lost_count[0]$_DFF_PN0_ .D = lost_value[0];
    force counters_tb.dut.\u_ctrl.lost_count[1]$_DFF_PN0_ .D = lost_value[1];
    force counters_tb.dut.\u_ctrl.lost_count[2]$_DFF_PN0_ .D = lost_value[2];
    force counters_tb.dut.\u_ctrl.lost_count[3]$_DFF_PN0_ .D = lost_value[3];
    force counters_tb.dut.\u_ctrl.lost_count[4]$_DFF_PN0_ .D = lost_value[4];
    force counters_tb.dut.\u_ctrl.lost_count[5]$_DFF_PN0_ .D = lost_value[5];
    force counters_tb.dut.\u_ctrl.lost_count[6]$_DFF_PN0_ .D = lost_value[6];
    force counters_tb.dut.\u_ctrl.lost_count[7]$_DFF_PN0_ .D = lost_value[7];
    force counters_tb.dut.\u_ctrl.lost_count[8]$_DFF_PN0_ .D = lost_value[8];
    force counters_tb.dut.\u_ctrl.lost_count[9]$_DFF_PN0_ .D = lost_value[9];
    force counters_tb.dut.\u_ctrl.lost_count[10]$_DFF_PN0_ .D = lost_value[10];
    force counters_tb.dut.\u_ctrl.lost_count[11]$_DFF_PN0_ .D = lost_value[11];
    force counters_tb.dut.\u_ctrl.lost_count[12]$_DFF_PN0_ .D = lost_value[12];
    force counters_tb.dut.\u_ctrl.lost_count[13]$_DFF_PN0_ .D = lost_value[13];
    force counters_tb.dut.\u_ctrl.lost_count[14]$_DFF_PN0_ .D = lost_value[14];
    force counters_tb.dut.\u_ctrl.lost_count[15]$_DFF_PN0_ .D = lost_value[15];
    force counters_tb.dut.\u_ctrl.abort_count[0]$_DFF_PN0_ .D = aborts_value[0];
    force counters_tb.dut.\u_ctrl.abort_count[1]$_DFF_PN0_ .D = aborts_value[1];
    force counters_tb.dut.\u_ctrl.abort_count[2]$_DFF_PN0_ .D = aborts_value[2];
    force counters_tb.dut.\u_ctrl.abort_count[3]$_DFF_PN0_ .D = aborts_value[3];
    force counters_tb.dut.\u_ctrl.abort_count[4]$_DFF_PN0_ .D = aborts_value[4];
    force counters_tb.dut.\u_ctrl.abort_count[5]$_DFF_PN0_ .D = aborts_value[5];
    force counters_tb.dut.\u_ctrl.abort_count[6]$_DFF_PN0_ .D = aborts_value[6];
    force counters_tb.dut.\u_ctrl.abort_count[7]$_DFF_PN0_ .D = aborts_value[7];
    force counters_tb.dut.\u_ctrl.abort_count[8]$_DFF_PN0_ .D = aborts_value[8];
    force counters_tb.dut.\u_ctrl.abort_count[9]$_DFF_PN0_ .D = aborts_value[9];
    force counters_tb.dut.\u_ctrl.abort_count[10]$_DFF_PN0_ .D = aborts_value[10];
    force counters_tb.dut.\u_ctrl.abort_count[11]$_DFF_PN0_ .D = aborts_value[11];
    force counters_tb.dut.\u_ctrl.abort_count[12]$_DFF_PN0_ .D = aborts_value[12];
    force counters_tb.dut.\u_ctrl.abort_count[13]$_DFF_PN0_ .D = aborts_value[13];
    force counters_tb.dut.\u_ctrl.abort_count[14]$_DFF_PN0_ .D = aborts_value[14];
    force counters_tb.dut.\u_ctrl.abort_count[15]$_DFF_PN0_ .D = aborts_value[15];
    @(negedge counters_tb.clk);
    release counters_tb.dut.\u_ctrl.lost_count[0]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[1]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[2]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[3]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[4]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[5]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[6]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[7]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[8]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[9]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[10]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[11]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[12]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[13]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[14]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.lost_count[15]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[0]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[1]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[2]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[3]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[4]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[5]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[6]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[7]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[8]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[9]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[10]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[11]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[12]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[13]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[14]$_DFF_PN0_ .D;
    release counters_tb.dut.\u_ctrl.abort_count[15]$_DFF_PN0_ .D;
  endtask

  task automatic load_write_pointer(input logic [4:0] value);
    pointer_value = value;
    force counters_tb.dut.\u_ctrl.write_pointer[0]$_DFFE_PN0P_ .D = pointer_value[0];
    force counters_tb.dut.\u_ctrl.write_pointer[1]$_DFFE_PN0P_ .D = pointer_value[1];
    force counters_tb.dut.\u_ctrl.write_pointer[2]$_DFFE_PN0P_ .D = pointer_value[2];
    force counters_tb.dut.\u_ctrl.write_pointer[3]$_DFFE_PN0P_ .D = pointer_value[3];
    force counters_tb.dut.\u_ctrl.write_pointer[4]$_DFFE_PN0P_ .D = pointer_value[4];
    @(negedge counters_tb.clk);
    release counters_tb.dut.\u_ctrl.write_pointer[0]$_DFFE_PN0P_ .D;
    release counters_tb.dut.\u_ctrl.write_pointer[1]$_DFFE_PN0P_ .D;
    release counters_tb.dut.\u_ctrl.write_pointer[2]$_DFFE_PN0P_ .D;
    release counters_tb.dut.\u_ctrl.write_pointer[3]$_DFFE_PN0P_ .D;
    release counters_tb.dut.\u_ctrl.write_pointer[4]$_DFFE_PN0P_ .D;
  endtask

endmodule
