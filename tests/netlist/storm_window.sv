// Ends a workload run of tre_tb at the end of its reordering storm

`timescale 1ns/1ps

module storm_window;

  initial begin
    @(posedge tre_tb.ingress_measure);
    $display("STORM WINDOW from %0d ps", longint'($realtime * 1000));
    @(negedge tre_tb.ingress_measure);
    $display("STORM WINDOW to %0d ps", longint'($realtime * 1000));
    $finish;
  end

endmodule
