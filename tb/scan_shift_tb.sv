// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  logic       clk = 1'b0;
  logic       aclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       aresetn = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  // Functional inputs stay low
  rename_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dec_valid      (1'b0),
    .dec_uop_valid  (4'd0),
    .dec_src1       (20'd0),
    .dec_src1_valid (4'd0),
    .dec_src2       (20'd0),
    .dec_src2_valid (4'd0),
    .dec_dst        (20'd0),
    .dec_dst_valid  (4'd0),
    .dec_last       (4'd0),
    .ren_ready      (1'b0),
    .iss_valid      (8'd0),
    .iss_tag        (64'd0),
    .wb_valid       (4'd0),
    .wb_tag         (32'd0),
    .wb_seq         (32'd0),
    .wb_data        (256'd0),
    .ret_valid      (4'd0),
    .ret_dst        (20'd0),
    .ret_dst_valid  (4'd0),
    .ret_tag        (32'd0),
    .ret_reg        (28'd0),
    .ret_last       (4'd0),
    .ret_flush      (1'b0),
    .axi_awvalid    (1'b0),
    .axi_awaddr     (12'd0),
    .axi_awprot     (3'd0),
    .axi_wvalid     (1'b0),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bready     (1'b0),
    .axi_arvalid    (1'b0),
    .axi_araddr     (12'd0),
    .axi_arprot     (3'd0),
    .axi_rready     (1'b0)
  );

  // Pulse the selected clocks once in a 10 ns shift cycle
  task automatic pulse(input logic core, input logic axi);
    #5;
    clk = core;
    aclk = axi;
    #5;
    clk = 1'b0;
    aclk = 1'b0;
  endtask

  initial begin
    string      stimulus_path;
    string      response_path;
    int         stimulus;
    int         response;
    int         rows;
    int         fields;
    logic [1:0] clocks;
    logic [7:0] bits;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path) ||
        !$value$plusargs("rows=%d", rows)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +rows are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus_path, response_path);
    end

    // Reset both domains in functional mode
    repeat (16) begin
      pulse(1'b1, 1'b1);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) begin
      pulse(1'b1, 1'b1);
    end
    $display("scan_shift_tb: reset done at %0.1f ns", $realtime);
    $fflush;

    // Shift one row a cycle
    // The output is sampled before the row's input is applied and its clock
    // pulses, so row i shows the bit that entered a chain of n flops at row i - n.
    scan_en = 1'b1;
    #5;
    for (int row = 0; row < rows; row++) begin
      fields = $fscanf(stimulus, "%b %b\n", clocks, bits);
      if (fields != 2) begin
        $fatal(1, "scan_shift_tb: stimulus row %0d is unreadable", row);
      end
      $fwrite(response, "%b\n", scan_out);
      scan_in = bits;
      pulse(clocks[1], clocks[0]);
      if (row % 500 == 0) begin
        $display("scan_shift_tb: row %0d of %0d", row, rows);
        $fflush;
      end
    end
    $fclose(response);
    $display("scan_shift_tb: done %0d rows", rows);
    $finish;
  end

endmodule
