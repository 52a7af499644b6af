// Register-file port clock check

// One port of a register file
// The port sees no free clock, so while its enable is high the check requires a clock edge one period after the enable rose, at most one period after each edge, and one at the instant the enable falls.
module port_clock_check (
  input logic port_clk,
  input logic enable
);

  real     period_ns = 0.0;
  realtime last_event = 0;
  int      edges = 0;
  int      errors = 0;
  logic    accessing = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("port clock check: %m: no +period_ns");
    end
  end

  // Edge without access
  // The enable changes after the edge that its register takes, so here it still holds the value that the gate latched.
  always @(posedge port_clk) begin
    if ($realtime > 0) begin
      if (enable === 1'b0 && errors < 4) begin
        errors++;
        $error("port clock check: %m: clock edge with the enable low at %0t", $realtime);
      end
      edges++;
      last_event = $realtime;
    end
  end

  always @(posedge enable) begin
    if ($realtime > 0) begin
      accessing = 1'b1;
      last_event = $realtime;
    end
  end

  // Access without edge at the end of a burst
  always @(negedge enable) begin
    if (accessing && last_event != $realtime && errors < 4) begin
      errors++;
      $error("port clock check: %m: enable fell at %0t without a clock edge", $realtime);
    end
    accessing = 1'b0;
  end

  // Access without edge inside a burst
  always begin
    #(period_ns * 0.5ns + 0.001ns);
    if (accessing && enable === 1'b1 && $realtime - last_event > period_ns * 1.5ns && errors < 4) begin
      errors++;
      $error("port clock check: %m: enable high for %0t with no clock edge", $realtime - last_event);
      last_event = $realtime;
    end
  end

  final begin
    if (edges == 0) $display("port clock check: %m: no clock edge in this run");
  end

endmodule

bind fakeregfile_64x64 port_clock_check u_read_clock_check (
  .port_clk (rclk),
  .enable   (ren_in)
);

bind fakeregfile_64x64 port_clock_check u_write_clock_check (
  .port_clk (wclk),
  .enable   (wen_in)
);

bind fakeregfile_128x64 port_clock_check u_read_clock_check (
  .port_clk (rclk),
  .enable   (ren_in)
);

bind fakeregfile_128x64 port_clock_check u_write_clock_check (
  .port_clk (wclk),
  .enable   (wen_in)
);
