// Test access port

module tap_controller #(
  parameter int MASK_WIDTH = dpd_pkg::DPD_NUM_CHAINS * dpd_pkg::DPD_NUM_MACROS,
  parameter int STATUS_WIDTH = 2 * MASK_WIDTH + dpd_pkg::DPD_NUM_CHAINS
) (
  input  logic                    tap_clock,
  input  logic                    tap_reset_n,
  input  logic                    tap_tms,
  input  logic                    tap_tdi,
  output logic                    tap_tdo,
  output logic                    tap_tdo_en,
  output logic                    start_toggle,
  output logic                    start_armed,
  output logic [MASK_WIDTH-1:0]   start_mask,
  input  logic [STATUS_WIDTH-1:0] status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0D9DA001;

  tap_state_t              state;
  tap_state_t              next_state;
  logic [3:0]              instruction;
  logic [3:0]              instruction_shift;
  logic [STATUS_WIDTH-1:0] data_shift;
  logic [STATUS_WIDTH-1:0] status_sync;

  // Follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_clock or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tap_clock) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tap_clock or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Bring the BIST status into the tck domain, bit by bit
  cdc_sync #(
    .WIDTH  (STATUS_WIDTH),
    .STAGES (2)
  ) u_status_sync (
    .clk (tap_clock),
    .d   (status),
    .q   (status_sync)
  );

  // Data registers share one shift register, entered at the top bit of the selected length
  always_ff @(posedge tap_clock) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift[31:0] <= IDCODE_VALUE;
        BIST_START: data_shift[MASK_WIDTH-1:0] <= '0;
        BIST_STATUS: data_shift <= status_sync;
        default: data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift[31:0] <= {tap_tdi, data_shift[31:1]};
        BIST_START: data_shift[MASK_WIDTH-1:0] <= {tap_tdi, data_shift[MASK_WIDTH-1:1]};
        BIST_STATUS: data_shift <= {tap_tdi, data_shift[STATUS_WIDTH-1:1]};
        default: data_shift[0] <= tap_tdi;
      endcase
    end
  end

  // Hand a new start mask to the BIST controller
  // A TAP reset can flip the toggle as well, so the controller takes a mask only while start_armed is set, and the reset clears it.
  always_ff @(posedge tap_clock or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      start_toggle <= 1'b0;
      start_armed <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_START) begin
      start_toggle <= !start_toggle;
      start_armed <= 1'b1;
    end
  end

  always_ff @(posedge tap_clock) begin
    if (state == UPDATE_DR && instruction == BIST_START) begin
      start_mask <= data_shift[MASK_WIDTH-1:0];
    end
  end

  // Drive TDO on the falling edge, low outside the shift states
  always_ff @(negedge tap_clock or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tap_tdo <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo <= (state == SHIFT_IR && instruction_shift[0]) || (state == SHIFT_DR && data_shift[0]);
      tap_tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
