// Testbench top that runs edec_tb with synchronizers that resolve late
module edec_late_tb;
  timeunit 1ns;
  timeprecision 1ps;

  edec_tb bench ();

  // Synchronizers named in +late_sync, separated by commas: start, done,
  // core_reset, fabric_reset and core_active, or core and fabric for every
  // one on that clock. The first stage of each keeps its old value at one
  // more edge when its input changed within +late_window_ps before the
  // edge, by default at any time since the edge before. The core reset
  // synchronizer is left out, because its late case is the same as rst_n
  // changing just after the edge, which the trials already cover.
  string       late_list = "";
  realtime     late_window = 1.0e6;
  string       late_names [$];

  function automatic logic late(input string name, input string side);
    foreach (late_names[i])
      if (late_names[i] == name || late_names[i] == side)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int first;
    int window_ps;
    void'($value$plusargs("late_sync=%s", late_list));
    if ($value$plusargs("late_window_ps=%d", window_ps))
      late_window = window_ps / 1000.0;
    first = 0;
    for (int i = 0; i <= late_list.len(); i++)
      if (i == late_list.len() || late_list[i] == ",") begin
        if (i > first)
          late_names.push_back(late_list.substr(first, i - 1));
        first = i + 1;
      end
    $display("synchronizers resolving late: %s", late_list == "" ? "none" : late_list);
  end

  // The force comes 1 ps after the edge, once the stage has taken its new
  // value, and ends at the falling edge, so that the stage loads again at
  // the next rising edge.
  `define LATE_STAGE(NAME, SIDE, SYNC, CLOCK)                 \
    logic    NAME``_before = 1'b0;                            \
    realtime NAME``_changed = 0.0;                            \
    logic    NAME``_held;                                     \
                                                              \
    always @(SYNC.d)                                          \
      NAME``_changed = $realtime;                             \
                                                              \
    always @(posedge CLOCK) begin                             \
      NAME``_held = SYNC.stage;                               \
      NAME``_before <= SYNC.d;                                \
      if (late(`"NAME`", `"SIDE`") && SYNC.d != NAME``_before \
          && $realtime - NAME``_changed <= late_window) begin \
        #0.001;                                               \
        force SYNC.stage = NAME``_held;                       \
        @(negedge CLOCK);                                     \
        release SYNC.stage;                                   \
      end                                                     \
    end

  `LATE_STAGE(start, core, bench.dut.u_regs.u_start.u_sync, bench.clk)
  `LATE_STAGE(fabric_reset, core, bench.dut.u_regs.u_fabric_reset, bench.clk)
  `LATE_STAGE(done, fabric, bench.dut.u_regs.u_done.u_sync, bench.ahb_hclk)
  `LATE_STAGE(core_reset, fabric, bench.dut.u_regs.u_core_reset, bench.ahb_hclk)
  `LATE_STAGE(core_active, fabric, bench.dut.u_regs.u_core_active, bench.ahb_hclk)

endmodule
