module nlm_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [11:0] mbist_fail,
  input  logic [11:0] macro_fail,
  input  logic output_valid,
  output logic hold_start,
  output logic hold_end,
  output logic bist_en,
  output logic bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [7:0] bist_address,
  output logic bist_even,
  output logic bist_odd,
  output logic bist_clear
);

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_SETUP,
    RUN_MARCH,
    RUN_DRAIN,
    RUN_DONE,
    RUN_ABORT,
    RUN_RELEASE
  } run_state_t;

  logic start_q;
  logic start_prev;
  logic rise;
  logic take;
  logic running;
  logic leaving;
  logic issue;
  logic copy;
  logic control_clk;
  logic result_clk;

  run_state_t state;
  logic [2:0] step;
  logic background;
  logic [2:0] element;
  logic [7:0] index;
  logic write_turn;

  logic has_read;
  logic has_write;
  logic writing;
  logic down;
  logic polarity;
  logic [7:0] address;
  logic address_done;
  logic element_done;
  logic march_done;

  // pin register and rise detection on the free clock
  // Both reset to 1, so that a level held high through reset is not taken as a rise. The previous sample reads 1
  // while the controller is not idle, so that a rise counts only if the controller was idle at the edge that
  // sampled it: a rise is taken from the edge after the return to operation on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b1;
      start_prev <= 1'b1;
    end else begin
      start_q <= mbist_start;
      start_prev <= start_q | (state != RUN_IDLE);
    end
  end

  assign rise = start_q & ~start_prev;
  assign take = rise && state == RUN_IDLE && !test_mode && !scan_en;
  assign leaving = state == RUN_RELEASE || (state == RUN_DONE && !start_q);
  assign running = state == RUN_SETUP || state == RUN_MARCH || state == RUN_DRAIN;
  assign issue = state == RUN_MARCH && start_q;
  assign copy = state == RUN_DRAIN && start_q && step == 3'd4;

  // functional hold, set on the taken rise and released with no output beat offered
  assign hold_start = take;
  assign hold_end = leaving & ~output_valid;

  // March C- element, read before write at each address
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign writing = !has_read || (has_write && write_turn);
  assign down = element == 3'd3 || element == 3'd4;
  assign polarity = writing ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign address = down ? ~index : index;
  assign address_done = writing || !has_write;
  assign element_done = address_done && index == 8'd255;
  assign march_done = element_done && element == 3'd5 && background;

  // run control, counters and operation register
  nlm_clock_gate u_control_gate (
    .clk(clk),
    .enable(rise | (state != RUN_IDLE)),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN_IDLE;
      step <= 3'd0;
      background <= 1'b0;
      element <= 3'd0;
      index <= 8'd0;
      write_turn <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_clear <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      bist_clear <= take;
      // mbist_start low before the done edge abandons the run, and no operation follows
      if (running && !start_q) begin
        bist_men <= 1'b0;
        state <= RUN_ABORT;
        step <= 3'd1;
      end else begin
        case (state)
          RUN_IDLE: begin
            if (take) begin
              state <= RUN_SETUP;
              step <= 3'd0;
              background <= 1'b0;
              element <= 3'd0;
              index <= 8'd0;
              write_turn <= 1'b0;
            end
          end
          RUN_SETUP: begin
            if (step == 3'd0) begin
              bist_en <= 1'b1;
              step <= 3'd1;
            end else begin
              state <= RUN_MARCH;
            end
          end
          RUN_MARCH: begin
            bist_men <= 1'b1;
            bist_wen <= writing;
            bist_ren <= !writing;
            if (address_done) begin
              write_turn <= 1'b0;
              index <= index + 8'd1;
            end else begin
              write_turn <= 1'b1;
            end
            if (element_done) begin
              element <= element == 3'd5 ? 3'd0 : element + 3'd1;
              background <= background ^ (element == 3'd5);
            end
            if (march_done) begin
              state <= RUN_DRAIN;
              step <= 3'd0;
            end
          end
          // two empty edges on each side of the A_BIST_EN fall, then the copy of the fail bits and done
          RUN_DRAIN: begin
            step <= step + 3'd1;
            if (step == 3'd0) begin
              bist_men <= 1'b0;
            end
            if (step == 3'd2) begin
              bist_en <= 1'b0;
            end
            if (step == 3'd5) begin
              mbist_done <= 1'b1;
              state <= RUN_DONE;
            end
          end
          RUN_DONE: begin
            if (!start_q) begin
              mbist_done <= 1'b0;
              state <= hold_end ? RUN_IDLE : RUN_RELEASE;
            end
          end
          // an abandoned run drops A_BIST_EN two edges after issue stops, and the release waits two more
          RUN_ABORT: begin
            step <= step + 3'd1;
            if (step == 3'd2) begin
              bist_en <= 1'b0;
            end
            if (step == 3'd3) begin
              state <= RUN_RELEASE;
            end
          end
          // release, once no output beat is offered
          default: begin
            if (hold_end) begin
              state <= RUN_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (issue) begin
      bist_address <= address;
      bist_even <= polarity ^ (background & address[0]);
      bist_odd <= polarity ^ (background & ~address[0]);
    end
  end

  // fail pins, cleared on the taken rise and loaded once the last compare is done
  nlm_clock_gate u_result_gate (
    .clk(clk),
    .enable(take | copy),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 12'd0;
    end else if (copy) begin
      mbist_fail <= macro_fail;
    end else if (take) begin
      mbist_fail <= 12'd0;
    end
  end

endmodule
