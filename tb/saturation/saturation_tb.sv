`timescale 1ns/1ps

module saturation_tb;

  mlsd_tb bench ();

  // both counters at their limit between two beats, once the run asks for it
  initial begin
    wait (bench.deposit_wanted);
    force bench.dut.u_scheduler.drop_count = 32'hFFFF_FFFF;
    force bench.dut.u_scheduler.late_count = 32'hFFFF_FFFF;
    release bench.dut.u_scheduler.drop_count;
    release bench.dut.u_scheduler.late_count;
    bench.deposited = 1;
  end

endmodule
