`timescale 1ns/1ps

// A second top beside a bench that prints the simulated time now and then.
module netlist_progress;

  real step_ns = 0.0;

  initial begin
    if ($value$plusargs("progress_us=%f", step_ns)) begin
      step_ns = step_ns * 1000.0;
      forever begin
        #(step_ns);
        $display("PROGRESS %0.1f us", $realtime / 1000.0);
        $fflush;
      end
    end
  end

endmodule
