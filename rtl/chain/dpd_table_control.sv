// Table state controller

module dpd_table_control #(
  parameter int NUM_MACROS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  state_write,
  input  logic [2:0]            state_request,
  input  logic [15:0]           adapt_len,
  input  logic [8:0]            loop_delay,
  input  logic                  x_valid,
  input  logic                  datapath_busy,
  input  logic                  ref_valid,
  input  logic                  fb_valid,
  input  logic                  update_busy,
  input  logic                  commit_busy,
  input  logic                  commit_last_write,
  input  logic [NUM_MACROS-1:0] bist_start,
  input  logic [NUM_MACROS-1:0] bist_running,
  output logic [2:0]            state,
  output logic [2:0]            target,
  output logic                  tables_valid,
  output logic                  adapt_busy,
  output logic                  load,
  output logic                  testing,
  output logic                  ready_d,
  output logic                  issue_enable,
  output logic                  commit_start,
  output logic                  commit_done,
  output logic                  block_done,
  output logic [NUM_MACROS-1:0] bist_clear,
  output logic [NUM_MACROS-1:0] bist_go,
  output logic                  bist_refused
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] ADAPT  = 3'd1;
  localparam logic [2:0] LOAD   = 3'd2;
  localparam logic [2:0] COMMIT = 3'd3;
  localparam logic [2:0] DRAIN  = 3'd4;
  localparam logic [2:0] TEST   = 3'd5;

  localparam logic [1:0] PHASE_UPDATE = 2'd0;
  localparam logic [1:0] PHASE_SETTLE = 2'd1;
  localparam logic [1:0] PHASE_COMMIT = 2'd2;
  localparam logic [1:0] PHASE_WAIT   = 2'd3;

  logic [2:0]            state_q;
  logic [2:0]            target_q;
  logic [1:0]            phase_q;
  logic [15:0]           remaining_q;
  logic [8:0]            wait_q;
  logic [1:0]            settle_q;
  logic                  tables_valid_q;
  logic                  test_running_q;
  logic [NUM_MACROS-1:0] bist_start_q;
  logic [NUM_MACROS-1:0] bist_mask_q;

  // Register the BIST start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= '0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // Decode requests and events
  logic request_valid;
  logic bist_any;
  logic grant;
  logic quiet;
  logic stream_empty;
  logic bist_finished;

  assign request_valid = state_write && !state_request[2];
  assign bist_any      = |bist_start_q;
  assign issue_enable  = (state_q == ADAPT) && (phase_q == PHASE_UPDATE);
  assign grant         = issue_enable && ref_valid && fb_valid;
  assign stream_empty  = !x_valid && !datapath_busy;
  assign bist_finished = (bist_go == '0) && ((bist_running & bist_mask_q) == '0);

  // Let the engine see issue_enable low for three cycles before its busy flag counts,
  // because the engine may register issue_enable together with its inputs.
  always_ff @(posedge clk) begin
    if (!rst_n || issue_enable) begin
      settle_q <= 2'd0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign quiet = (settle_q == 2'd3) && !update_busy;

  // Next state
  logic [2:0]  state_d;
  logic [2:0]  target_d;
  logic [1:0]  phase_d;
  logic [15:0] remaining_d;
  logic [8:0]  wait_d;
  logic        tables_valid_d;
  logic        test_running_d;
  logic        enter;
  logic [2:0]  enter_state;
  logic        accept;
  logic        go;
  logic        commit_start_d;
  logic        commit_done_d;
  logic        block_done_d;

  always_comb begin
    state_d        = state_q;
    target_d       = target_q;
    phase_d        = phase_q;
    remaining_d    = remaining_q;
    wait_d         = wait_q;
    tables_valid_d = tables_valid_q;
    test_running_d = test_running_q;
    enter          = 1'b0;
    enter_state    = state_request;
    accept         = 1'b0;
    go             = 1'b0;
    commit_start_d = 1'b0;
    commit_done_d  = 1'b0;
    block_done_d   = 1'b0;

    // Step the adapt block
    if (state_q == ADAPT || state_q == DRAIN) begin
      case (phase_q)
        PHASE_UPDATE: begin
          if (grant) begin
            remaining_d = remaining_q - 16'd1;
            if (remaining_q == 16'd1) begin
              phase_d = PHASE_SETTLE;
            end
          end
        end
        PHASE_SETTLE: begin
          if (quiet && state_q == ADAPT && !request_valid) begin
            phase_d        = PHASE_COMMIT;
            commit_start_d = 1'b1;
          end
        end
        PHASE_COMMIT: begin
          if (commit_last_write) begin
            phase_d        = PHASE_WAIT;
            wait_d         = loop_delay + 9'd15;
            tables_valid_d = 1'b1;
            commit_done_d  = 1'b1;
            block_done_d   = 1'b1;
          end
        end
        default: begin
          if (wait_q == 9'd0) begin
            phase_d     = PHASE_UPDATE;
            remaining_d = adapt_len;
          end else begin
            wait_d = wait_q - 9'd1;
          end
        end
      endcase
    end

    // Change state
    case (state_q)
      IDLE: begin
        if (bist_any) begin
          accept         = 1'b1;
          state_d        = TEST;
          target_d       = IDLE;
          test_running_d = 1'b0;
          tables_valid_d = 1'b0;
        end else begin
          enter = request_valid;
        end
      end
      LOAD: begin
        enter = request_valid;
      end
      ADAPT: begin
        if (request_valid && state_request != ADAPT) begin
          state_d  = DRAIN;
          target_d = state_request;
        end
      end
      DRAIN: begin
        if (request_valid) begin
          target_d = state_request;
        end
        if (quiet && !commit_busy) begin
          enter = 1'b1;
          enter_state = request_valid ? state_request : target_q;
        end
      end
      COMMIT: begin
        if (request_valid) begin
          target_d = state_request;
        end
        if (commit_last_write) begin
          tables_valid_d = 1'b1;
          commit_done_d  = 1'b1;
          enter          = 1'b1;
          enter_state    = request_valid ? state_request : target_q;
        end
      end
      default: begin
        if (!test_running_q) begin
          if (stream_empty) begin
            go             = 1'b1;
            test_running_d = 1'b1;
          end
        end else if (bist_finished) begin
          state_d  = IDLE;
          target_d = IDLE;
        end
      end
    endcase

    // Enter a requested state
    if (enter) begin
      case (enter_state)
        IDLE: begin
          state_d  = IDLE;
          target_d = IDLE;
        end
        ADAPT: begin
          state_d     = ADAPT;
          target_d    = ADAPT;
          phase_d     = PHASE_UPDATE;
          remaining_d = adapt_len;
        end
        LOAD: begin
          state_d  = LOAD;
          target_d = LOAD;
        end
        default: begin
          state_d        = COMMIT;
          target_d       = IDLE;
          commit_start_d = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      target_q       <= IDLE;
      phase_q        <= PHASE_UPDATE;
      remaining_q    <= 16'd0;
      wait_q         <= 9'd0;
      tables_valid_q <= 1'b0;
      test_running_q <= 1'b0;
    end else begin
      state_q        <= state_d;
      target_q       <= target_d;
      phase_q        <= phase_d;
      remaining_q    <= remaining_d;
      wait_q         <= wait_d;
      tables_valid_q <= tables_valid_d;
      test_running_q <= test_running_d;
    end
  end

  // Register the commit start and the counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_start <= 1'b0;
      commit_done  <= 1'b0;
      block_done   <= 1'b0;
    end else begin
      commit_start <= commit_start_d;
      commit_done  <= commit_done_d;
      block_done   <= block_done_d;
    end
  end

  // Start and answer memory tests
  // The clear and start pulses are registered because they feed the engines' clock gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mask_q  <= '0;
      bist_clear   <= '0;
      bist_go      <= '0;
      bist_refused <= 1'b0;
    end else begin
      if (accept) begin
        bist_mask_q <= bist_start_q;
      end
      bist_clear   <= accept ? bist_start_q : '0;
      bist_go      <= go ? bist_mask_q : '0;
      bist_refused <= bist_any && (state_q != IDLE);
    end
  end

  // Status
  assign state        = state_q;
  assign target       = target_q;
  assign tables_valid = tables_valid_q;
  assign adapt_busy   = (state_q == ADAPT) && (phase_q != PHASE_UPDATE);
  assign load         = state_q == LOAD;
  assign testing      = state_q == TEST;
  assign ready_d      = state_d != TEST;

endmodule
