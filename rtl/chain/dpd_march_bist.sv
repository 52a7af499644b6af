// March C- memory test engine

module dpd_march_bist #(
  parameter int ADDR_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  start,
  input  logic [63:0]           rdata_q,
  output logic                  running,
  output logic                  done,
  output logic                  fail,
  output logic                  ren,
  output logic                  wen,
  output logic [ADDR_WIDTH-1:0] address,
  output logic [63:0]           wdata
);

  logic                  stepping;
  logic                  checkerboard;
  logic                  descending;
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] counter;

  logic wdata_even;
  logic wdata_odd;
  logic expect_even;
  logic expect_odd;
  logic [1:0] check;
  logic [1:0] expect_even_pipe;
  logic [1:0] expect_odd_pipe;

  // Decode the element
  // Elements 0 to 5 are w0, up (r0,w1), up (r1,w0), down (r0,w1), down (r1,w0), r0.
  // Polarity 1 writes or expects the inverse of the background.
  logic                  element_reads;
  logic                  element_writes;
  logic                  write_polarity;
  logic                  read_polarity;
  logic [ADDR_WIDTH-1:0] end_address;
  logic [ADDR_WIDTH-1:0] next_start;
  logic                  element_done;

  assign element_reads  = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign write_polarity = element[0];
  assign read_polarity  = ~element[0];
  assign end_address    = descending ? '0 : '1;
  assign next_start     = {ADDR_WIDTH{(element == 3'd2) || (element == 3'd3)}};
  assign element_done   = counter == end_address;

  // Step through elements and backgrounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping     <= 1'b0;
      checkerboard <= 1'b0;
      descending   <= 1'b0;
      element      <= 3'd0;
      counter      <= '0;
    end else if (start) begin
      stepping     <= 1'b1;
      checkerboard <= 1'b0;
      descending   <= 1'b0;
      element      <= 3'd0;
      counter      <= '0;
    end else if (stepping) begin
      if (!element_done) begin
        counter <= descending ? counter - 1'b1 : counter + 1'b1;
      end else if (element != 3'd5) begin
        element    <= element + 3'd1;
        descending <= (element == 3'd2) || (element == 3'd3);
        counter    <= next_start;
      end else if (!checkerboard) begin
        checkerboard <= 1'b1;
        element      <= 3'd0;
        counter      <= '0;
      end else begin
        stepping <= 1'b0;
      end
    end
  end

  // Register the macro operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren <= 1'b0;
      wen <= 1'b0;
    end else begin
      ren <= stepping && element_reads;
      wen <= stepping && element_writes;
    end
  end

  // Checkerboard words alternate between even and odd addresses
  always_ff @(posedge clk) begin
    address     <= counter;
    wdata_even  <= write_polarity ^ (checkerboard & ~counter[0]);
    wdata_odd   <= write_polarity ^ (checkerboard & counter[0]);
    expect_even <= read_polarity ^ (checkerboard & ~counter[0]);
    expect_odd  <= read_polarity ^ (checkerboard & counter[0]);
  end

  assign wdata = {32{wdata_odd, wdata_even}};

  // Delay the expected word to the read-data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 2'b00;
    end else begin
      check <= {check[0], ren};
    end
  end

  always_ff @(posedge clk) begin
    expect_even_pipe <= {expect_even_pipe[0], expect_even};
    expect_odd_pipe  <= {expect_odd_pipe[0], expect_odd};
  end

  // Compare and record the result
  logic [63:0] expected;
  logic        mismatch;
  logic        finished;

  assign expected = {32{expect_odd_pipe[1], expect_even_pipe[1]}};
  assign mismatch = |(rdata_q ^ expected);
  assign finished = !stepping && !ren && !wen && (check == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else if (running) begin
      if (check[1] && mismatch) begin
        fail <= 1'b1;
      end
      if (finished) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

endmodule
