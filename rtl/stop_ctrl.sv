// Clock stop controller

module stop_ctrl #(
  parameter bit CONFIRM = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stop_req,
  input  logic in_reset,
  input  logic drain_done,
  input  logic confirm_echo,
  output logic confirm_toggle,
  output logic drain_req,
  output logic gate_enable,
  output logic stopped
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    HALT,
    WAKE
  } state_t;

  state_t state;
  logic   wake_count;
  logic   confirmed;

  // Require the far side to echo this drain's toggle
  assign confirmed = !CONFIRM || (confirm_echo == confirm_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= RUN;
      wake_count     <= 1'b0;
      confirm_toggle <= 1'b0;
      drain_req      <= 1'b0;
      gate_enable    <= 1'b1;
      stopped        <= 1'b0;
    end else begin
      case (state)
        // Flip the toggle only once the last drain was echoed
        // A drain cut short by a reset can leave its toggle unechoed. Flipping it again would make it equal
        // the old echo, and this drain would pass without the far side, so the old toggle is kept instead.
        RUN: begin
          if (stop_req) begin
            state     <= DRAIN;
            drain_req <= 1'b1;
            if (confirmed) begin
              confirm_toggle <= !confirm_toggle;
            end
          end
        end

        // A domain in reset has nothing to finish
        DRAIN: begin
          if (in_reset || (drain_done && confirmed)) begin
            state       <= HALT;
            gate_enable <= 1'b0;
            stopped     <= 1'b1;
          end
        end

        HALT: begin
          if (!stop_req) begin
            state       <= WAKE;
            gate_enable <= 1'b1;
            drain_req   <= 1'b0;
            wake_count  <= 1'b0;
          end
        end

        // Let two gated edges pass before the ack falls
        WAKE: begin
          wake_count <= 1'b1;
          if (wake_count) begin
            state   <= RUN;
            stopped <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
