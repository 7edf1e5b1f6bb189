// Reset capture and sequencing

module reset_control #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              aclk,
  input  logic              aresetn,
  output logic [COPIES-1:0] clk_reset,
  output logic              clk_ports_open,
  output logic              axi_reset,
  output logic              axi_ports_open
);

  logic       rst_n_capture;
  logic [2:0] rst_n_delay;
  logic       axi_clk_open;
  logic       aresetn_capture;
  logic       aresetn_delay;

  // Capture core reset
  always_ff @(posedge clk) begin
    rst_n_capture <= rst_n;
  end

  // Delay core reset
  always_ff @(posedge clk) begin
    rst_n_delay <= {rst_n_delay[1:0], rst_n_capture};
  end

  // Hold clk logic in reset
  // Entry waits for the readies to fall and needs all four samples active,
  // so that an assertion soon after a release still enters four edges after
  // capture. Release follows the capture register at the next edge. Each
  // unit takes its own copy of the register, so that no reset net spans the
  // block.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_clk_reset
    always_ff @(posedge clk) begin
      clk_reset[copy] <= !rst_n_capture && rst_n_delay == 3'b000;
    end
  end

  // Open decode port
  assign clk_ports_open = rst_n_capture && rst_n_delay[0] && rst_n_delay[1];

  // Open AXI4-Lite readies from clk
  // The aclk ready registers sample this flag across the synchronous
  // crossing, which is timed at one clk period.
  always_ff @(posedge clk) begin
    axi_clk_open <= rst_n_capture && rst_n_delay[0];
  end

  // Capture AXI4-Lite reset
  always_ff @(posedge aclk) begin
    aresetn_capture <= aresetn;
  end

  // Delay AXI4-Lite reset
  always_ff @(posedge aclk) begin
    aresetn_delay <= aresetn_capture;
  end

  // Hold aclk registers in reset
  always_ff @(posedge aclk) begin
    axi_reset <= !aresetn_capture && !aresetn_delay;
  end

  // Open AXI4-Lite readies
  assign axi_ports_open = aresetn_capture && aresetn_delay && axi_clk_open;

endmodule
