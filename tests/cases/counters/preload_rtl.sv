// ===========================================================================
// preload_rtl.sv : register preload of the channel RTL
// ===========================================================================

// Each task starts at a falling clock edge and returns at the next one. The
// registers hold the new values from just after the rising edge between
// them, as a netlist's flops would, and keep them once released.
module counters_preload;

  function automatic logic [15:0] missed_register();
    return counters_tb.dut.u_ctrl.missed_count;
  endfunction

  logic [15:0] missed_value;
  logic [15:0] lost_value;
  logic [15:0] aborts_value;
  logic [4:0]  pointer_value;

  task automatic load_missed(input logic [15:0] value);
    missed_value = value;
    @(posedge counters_tb.clk);
    #1;
    force counters_tb.dut.u_ctrl.missed_count = missed_value;
    @(negedge counters_tb.clk);
    release counters_tb.dut.u_ctrl.missed_count;
  endtask

  task automatic load_lost_aborts(input logic [15:0] lost, input logic [15:0] aborts);
    lost_value   = lost;
    aborts_value = aborts;
    @(posedge counters_tb.clk);
    #1;
    force counters_tb.dut.u_ctrl.lost_count  = lost_value;
    force counters_tb.dut.u_ctrl.abort_count = aborts_value;
    @(negedge counters_tb.clk);
    release counters_tb.dut.u_ctrl.lost_count;
    release counters_tb.dut.u_ctrl.abort_count;
  endtask

  task automatic load_write_pointer(input logic [4:0] value);
    pointer_value = value;
    @(posedge counters_tb.clk);
    #1;
    force counters_tb.dut.u_ctrl.write_pointer = pointer_value;
    @(negedge counters_tb.clk);
    release counters_tb.dut.u_ctrl.write_pointer;
  endtask

endmodule
