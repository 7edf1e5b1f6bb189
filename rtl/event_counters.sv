// Event counters

module event_counters (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         scan_en,

  // Events
  input  logic         decoded_group,
  input  logic [2:0]   renamed_uops,
  input  logic [3:0]   grants,
  input  logic [3:0]   refusals,
  input  logic [7:0]   reads,
  input  logic [7:0]   replays,
  input  logic [2:0]   retired_uops,
  input  logic         flush_taken,
  input  logic [2:0]   protocol_error,

  // Counter values in register order
  output logic [287:0] counter_values
);

  localparam int COUNTERS = 9;

  logic [4*COUNTERS-1:0]  increment_next;
  logic [4*COUNTERS-1:0]  increment;
  
  // Sum events of one cycle
  always_comb begin
    logic [3:0] grant_total;
    logic [3:0] refusal_total;
    logic [3:0] read_total;
    logic [3:0] replay_total;
    logic [3:0] error_total;
    grant_total = '0;
    refusal_total = '0;
    read_total = '0;
    replay_total = '0;
    error_total = '0;
    for (int port = 0; port < 4; port++) begin
      grant_total = grant_total + {3'b000, grants[port]};
      refusal_total = refusal_total + {3'b000, refusals[port]};
    end
    for (int slot = 0; slot < 8; slot++) begin
      read_total = read_total + {3'b000, reads[slot]};
      replay_total = replay_total + {3'b000, replays[slot]};
    end
    for (int kind = 0; kind < 3; kind++) begin
      error_total = error_total + {3'b000, protocol_error[kind]};
    end
    increment_next = {
      error_total,
      {3'b000, flush_taken},
      {1'b0, retired_uops},
      replay_total,
      read_total,
      refusal_total,
      grant_total,
      {3'b000, decoded_group},
      {1'b0, renamed_uops}
    };
  end

  // Register increments
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      increment <= '0;
    end else begin
      increment <= increment_next;
    end
  end

  // Count behind a gate each
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
    logic [3:0]  step;
    logic        enable;
    logic        counter_clk;
    logic [31:0] count;

    assign step = increment[4*counter +: 4];
    assign enable = step != 4'd0 || clk_reset;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clk_reset) begin
        count <= '0;
      end else begin
        count <= count + {28'd0, step};
      end
    end

    assign counter_values[32*counter +: 32] = count;
  end

endmodule
