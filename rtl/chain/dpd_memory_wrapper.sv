// Register file wrapper with BIST

module dpd_memory_wrapper #(
  parameter int ADDR_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [ADDR_WIDTH-1:0] raddr_d,
  input  logic                  ren_d,
  input  logic [ADDR_WIDTH-1:0] waddr_d,
  input  logic                  wen_d,
  input  logic [63:0]           wdata_d,
  output logic [63:0]           rdata_q,
  input  logic                  bist_clear,
  input  logic                  bist_start,
  output logic                  bist_running,
  output logic                  bist_done,
  output logic                  bist_fail
);

  // Port registers
  logic [ADDR_WIDTH-1:0] raddr_q;
  logic                  ren_q;
  logic [ADDR_WIDTH-1:0] waddr_q;
  logic                  wen_q;
  logic [63:0]           wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      ren_q <= ren_d;
      wen_q <= wen_d;
    end
  end

  always_ff @(posedge clk) begin
    raddr_q <= raddr_d;
    waddr_q <= waddr_d;
    wdata_q <= wdata_d;
  end

  // Gate the engine clock
  // The enable includes reset so that the engine's synchronous reset sees clock edges.
  logic bist_clk;
  logic bist_enable;

  assign bist_enable = !rst_n || bist_clear || bist_start || bist_running;

  clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en | test_mode),
    .gated_clk   (bist_clk)
  );

  // March C- engine
  logic                  bist_ren;
  logic                  bist_wen;
  logic [ADDR_WIDTH-1:0] bist_address;
  logic [63:0]           bist_wdata;

  dpd_march_bist #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_bist (
    .clk     (bist_clk),
    .rst_n   (rst_n),
    .clear   (bist_clear),
    .start   (bist_start),
    .rdata_q (rdata_q),
    .running (bist_running),
    .done    (bist_done),
    .fail    (bist_fail),
    .ren     (bist_ren),
    .wen     (bist_wen),
    .address (bist_address),
    .wdata   (bist_wdata)
  );

  // BIST multiplexer
  logic [ADDR_WIDTH-1:0] macro_raddr;
  logic                  macro_ren;
  logic [ADDR_WIDTH-1:0] macro_waddr;
  logic                  macro_wen;
  logic [63:0]           macro_wdata;
  logic [63:0]           macro_rdata;

  assign macro_raddr = bist_running ? bist_address : raddr_q;
  assign macro_ren   = bist_running ? bist_ren : ren_q;
  assign macro_waddr = bist_running ? bist_address : waddr_q;
  assign macro_wen   = bist_running ? bist_wen : wen_q;
  assign macro_wdata = bist_running ? bist_wdata : wdata_q;

  // Macro
  if (ADDR_WIDTH == 7) begin : gen_delay
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (macro_ren),
      .wen_in    (macro_wen),
      .raddr_in  (macro_raddr),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (macro_rdata)
    );
  end else begin : gen_table
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (macro_ren),
      .wen_in    (macro_wen),
      .raddr_in  (macro_raddr),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (macro_rdata)
    );
  end

  // Read-data register
  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

endmodule
