// MBIST and array clear controller

module btbp_mbist
  import btbp_pkg::*;
(
  input  logic        clk,
  input  logic        logic_rst,
  input  logic        mbist_en,
  input  logic [19:0] mbist_fail,
  output mbist_cmd_t  mbist_cmd,
  output logic        arrays_busy,
  output logic        clear_done,
  output logic        mbist_done,
  output logic        mbist_fail_out,
  output logic [4:0]  fail_macro
);

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_IDLE,
    PHASE_MARCH,
    PHASE_FINAL,
    PHASE_DONE
  } phase_t;

  logic       enabled;
  phase_t     phase;
  logic [2:0] element;
  logic       second;
  logic       background;
  logic [7:0] step;

  logic       two_ops;
  logic       last_op;
  logic       last_step;
  logic       descending;
  logic       march_read;
  logic       invert;
  logic       clear_fail;
  mbist_cmd_t command;
  logic [4:0] lowest_fail;

  // synchronize the enable pin
  btbp_sync #(
    .WIDTH(1)
  ) u_sync_mbist_en (
    .clk (clk),
    .d   (mbist_en),
    .q   (enabled)
  );

  // decode the March C- element
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_op = !two_ops || second;
  assign last_step = (step == 8'hff);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign march_read = two_ops ? !second : (element == 3'd5);
  assign invert = ((element == 3'd2) || (element == 3'd4)) ^ second;
  assign clear_fail = (element == 3'd0) && !background;

  // step through clear, March and final clear
  // The step counter wraps to 0 at the end of every pass, so no phase needs to load it.
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      phase <= PHASE_CLEAR;
      step <= 8'd0;
      element <= 3'd0;
      second <= 1'b0;
      background <= 1'b0;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          step <= step + 8'd1;
          if (last_step) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          element <= 3'd0;
          second <= 1'b0;
          background <= 1'b0;
          if (enabled) begin
            phase <= PHASE_MARCH;
          end
        end
        PHASE_MARCH: begin
          second <= !last_op;
          if (last_op) begin
            step <= step + 8'd1;
          end
          if (last_op && last_step) begin
            element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
            if (element == 3'd5) begin
              background <= 1'b1;
              if (background) begin
                phase <= PHASE_FINAL;
              end
            end
          end
        end
        PHASE_FINAL: begin
          step <= step + 8'd1;
          if (last_step) begin
            phase <= PHASE_DONE;
          end
        end
        default: begin
          if (!enabled) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // form the command of this phase
  always_comb begin
    command = '{1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0};
    case (phase)
      PHASE_CLEAR, PHASE_FINAL: begin
        command = '{1'b1, 1'b0, 1'b0, 1'b1, step, 1'b0, 1'b0};
      end
      PHASE_MARCH: begin
        command = '{1'b1, clear_fail, march_read, !march_read, step ^ {8{descending}}, invert, background};
      end
      default: begin
      end
    endcase
  end

  // pick the lowest failing macro
  always_comb begin
    lowest_fail = 5'd0;
    for (int i = 19; i >= 0; i--) begin
      if (mbist_fail[i]) begin
        lowest_fail = 5'(i);
      end
    end
  end

  // register the outputs
  // The fails are sampled in the done phase, after the final clear, which leaves far more than the
  // five cycles that the last read needs through the collar stages.
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      mbist_cmd <= '0;
      arrays_busy <= 1'b1;
      clear_done <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail_out <= 1'b0;
      fail_macro <= 5'd0;
    end else begin
      mbist_cmd <= command;
      arrays_busy <= (phase == PHASE_CLEAR) || (phase == PHASE_MARCH) || (phase == PHASE_FINAL);
      clear_done <= (phase != PHASE_CLEAR);
      mbist_done <= (phase == PHASE_DONE);
      if (phase == PHASE_DONE) begin
        mbist_fail_out <= |mbist_fail;
        fail_macro <= lowest_fail;
      end else begin
        mbist_fail_out <= 1'b0;
        fail_macro <= 5'd0;
      end
    end
  end

endmodule
