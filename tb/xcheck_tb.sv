// Four-state reset bench
`timescale 1ns/1ps

module xcheck_tb;

  parameter int NUM_TAGS = 128;
  localparam int MAX_UOPS = 64;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;

  logic         dec_valid = 1'b0;
  logic [3:0]   dec_uop_valid = '0;
  logic [19:0]  dec_src1 = '0;
  logic [3:0]   dec_src1_valid = '0;
  logic [19:0]  dec_src2 = '0;
  logic [3:0]   dec_src2_valid = '0;
  logic [19:0]  dec_dst = '0;
  logic [3:0]   dec_dst_valid = '0;
  logic [3:0]   dec_last = '0;
  logic         ren_ready = 1'b0;
  logic [7:0]   iss_valid = '0;
  logic [63:0]  iss_tag = '0;
  logic [3:0]   wb_valid = '0;
  logic [31:0]  wb_tag = '0;
  logic [31:0]  wb_seq = '0;
  logic [255:0] wb_data = '0;
  logic [3:0]   ret_valid = '0;
  logic [19:0]  ret_dst = '0;
  logic [3:0]   ret_dst_valid = '0;
  logic [31:0]  ret_tag = '0;
  logic [27:0]  ret_reg = '0;
  logic [3:0]   ret_last = '0;
  logic         ret_flush = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rready = 1'b0;

  wire          dec_ready;
  wire          ren_valid;
  wire  [3:0]   ren_uop_valid;
  wire  [31:0]  ren_src1_tag;
  wire  [3:0]   ren_src1_valid;
  wire  [31:0]  ren_src2_tag;
  wire  [3:0]   ren_src2_valid;
  wire  [31:0]  ren_dst_tag;
  wire  [3:0]   ren_dst_valid;
  wire  [19:0]  ren_dst;
  wire  [31:0]  ren_seq;
  wire  [3:0]   ren_last;
  wire  [7:0]   opr_valid;
  wire  [7:0]   opr_replay;
  wire  [511:0] opr_data;
  wire  [3:0]   wb_grant;
  wire  [3:0]   wb_refuse;
  wire  [27:0]  wb_reg;
  wire  [3:0]   wb_bank_empty;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire  [7:0]   scan_out;

  rename_unit #(
    .NUM_TAGS (NUM_TAGS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_uop_valid  (dec_uop_valid),
    .dec_src1       (dec_src1),
    .dec_src1_valid (dec_src1_valid),
    .dec_src2       (dec_src2),
    .dec_src2_valid (dec_src2_valid),
    .dec_dst        (dec_dst),
    .dec_dst_valid  (dec_dst_valid),
    .dec_last       (dec_last),
    .ren_valid      (ren_valid),
    .ren_ready      (ren_ready),
    .ren_uop_valid  (ren_uop_valid),
    .ren_src1_tag   (ren_src1_tag),
    .ren_src1_valid (ren_src1_valid),
    .ren_src2_tag   (ren_src2_tag),
    .ren_src2_valid (ren_src2_valid),
    .ren_dst_tag    (ren_dst_tag),
    .ren_dst_valid  (ren_dst_valid),
    .ren_dst        (ren_dst),
    .ren_seq        (ren_seq),
    .ren_last       (ren_last),
    .iss_valid      (iss_valid),
    .iss_tag        (iss_tag),
    .opr_valid      (opr_valid),
    .opr_replay     (opr_replay),
    .opr_data       (opr_data),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_seq         (wb_seq),
    .wb_data        (wb_data),
    .wb_grant       (wb_grant),
    .wb_refuse      (wb_refuse),
    .wb_reg         (wb_reg),
    .wb_bank_empty  (wb_bank_empty),
    .ret_valid      (ret_valid),
    .ret_dst        (ret_dst),
    .ret_dst_valid  (ret_dst_valid),
    .ret_tag        (ret_tag),
    .ret_reg        (ret_reg),
    .ret_last       (ret_last),
    .ret_flush      (ret_flush),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (3'd0),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (3'd0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // Clocks
  // Both are generated from time, so their rising edges fall in one time
  // step and neither clock is a delta cycle late.
  always #0.625 clk = ~clk;
  always #1.25 aclk = ~aclk;

  // Check outputs
  // Outputs are checked late in each cycle, after the inputs have moved.
  // Payloads must be defined too, because each is zero while its valid is
  // low. Only an operand of a committed tag of the reset state may be
  // unknown, since its register has not been written.
  logic clk_checking = 1'b0;
  logic axi_checking = 1'b0;
  int   errors = 0;
  int   clk_checked = 0;
  int   axi_checked = 0;
  int   operands = 0;
  int   replays = 0;
  int   grants = 0;
  int   responses = 0;
  logic [7:0] iss_reset_state = '0;
  logic [7:0] reset_state_history [4];

  // Follow reads of the reset state to their answer in cycle 4
  initial begin
    for (int stage = 0; stage < 4; stage++) begin
      reset_state_history[stage] = '0;
    end
  end

  always @(posedge clk) begin
    reset_state_history[3] <= reset_state_history[2];
    reset_state_history[2] <= reset_state_history[1];
    reset_state_history[1] <= reset_state_history[0];
    reset_state_history[0] <= iss_valid & iss_reset_state;
  end

  // Find unknown bits
  // A reduction is used, since Icarus 13 misjudges $isunknown of a
  // concatenation of nets wider than 128 bits.
  function automatic logic undefined(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic unknown(input string name, input logic [63:0] value);
    if (errors < 20) begin
      $display("xcheck_tb: FAIL %s is %h at %0.3f ns", name, value, $realtime);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    #1.0;
    if (clk_checking) begin
      clk_checked++;

      // Control outputs
      if (undefined(dec_ready)) unknown("dec_ready", dec_ready);
      if (undefined(ren_valid)) unknown("ren_valid", ren_valid);
      if (undefined(ren_uop_valid)) unknown("ren_uop_valid", ren_uop_valid);
      if (undefined(ren_src1_valid)) unknown("ren_src1_valid", ren_src1_valid);
      if (undefined(ren_src2_valid)) unknown("ren_src2_valid", ren_src2_valid);
      if (undefined(ren_dst_valid)) unknown("ren_dst_valid", ren_dst_valid);
      if (undefined(opr_valid)) unknown("opr_valid", opr_valid);
      if (undefined(opr_replay)) unknown("opr_replay", opr_replay);
      if (undefined(wb_grant)) unknown("wb_grant", wb_grant);
      if (undefined(wb_refuse)) unknown("wb_refuse", wb_refuse);
      if (undefined(wb_bank_empty)) unknown("wb_bank_empty", wb_bank_empty);

      // Payloads
      if (undefined({ren_src1_tag, ren_src2_tag, ren_dst_tag, ren_dst, ren_seq, ren_last})) begin
        unknown("ren_ payload", {ren_src1_tag, ren_src2_tag});
      end
      if (undefined(wb_reg)) unknown("wb_reg", wb_reg);
      for (int slot = 0; slot < 8; slot++) begin
        if (!reset_state_history[3][slot] && undefined(opr_data[64*slot +: 64])) begin
          unknown($sformatf("opr_data[%0d]", slot), opr_data[64*slot +: 64]);
        end
      end

      // Reads of the reset state
      // An unknown map entry can show as a replay rather than as an unknown
      // output, because the arbitration takes an unknown request as none.
      for (int slot = 0; slot < 8; slot++) begin
        if (reset_state_history[3][slot] && opr_valid[slot] !== 1'b1) begin
          if (errors < 20) begin
            $display("xcheck_tb: FAIL slot %0d replays a committed tag of the reset state at %0.3f ns", slot, $realtime);
          end
          errors++;
        end
      end

      // Count events
      operands += $countones(opr_valid);
      replays += $countones(opr_replay);
      grants += $countones(wb_grant);
    end
  end

  always @(posedge aclk) begin
    #1.0;
    if (axi_checking) begin
      axi_checked++;
      if (undefined(axi_awready)) unknown("axi_awready", axi_awready);
      if (undefined(axi_wready)) unknown("axi_wready", axi_wready);
      if (undefined(axi_bvalid)) unknown("axi_bvalid", axi_bvalid);
      if (undefined(axi_bresp)) unknown("axi_bresp", axi_bresp);
      if (undefined(axi_arready)) unknown("axi_arready", axi_arready);
      if (undefined(axi_rvalid)) unknown("axi_rvalid", axi_rvalid);
      if (undefined(axi_rresp)) unknown("axi_rresp", axi_rresp);
      if (undefined(axi_rdata)) unknown("axi_rdata", axi_rdata);
      responses += axi_bvalid + axi_rvalid;
    end
  end

  // Renamed micro-ops with a destination, in program order
  int          uop_count = 0;
  logic [7:0]  uop_tag [MAX_UOPS];
  logic [7:0]  uop_seq [MAX_UOPS];
  logic [4:0]  uop_dst [MAX_UOPS];
  logic [6:0]  uop_reg [MAX_UOPS];
  logic        uop_granted [MAX_UOPS];
  logic        uop_busy [MAX_UOPS];
  int          retired = 0;
  int          written_back = 0;

  // Record renamed micro-ops
  always @(posedge clk) begin
    if (ren_valid === 1'b1 && ren_ready === 1'b1) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (ren_uop_valid[slot] && ren_dst_valid[slot] && uop_count < MAX_UOPS) begin
          uop_tag[uop_count] = ren_dst_tag[8*slot +: 8];
          uop_seq[uop_count] = ren_seq[8*slot +: 8];
          uop_dst[uop_count] = ren_dst[5*slot +: 5];
          uop_granted[uop_count] = 1'b0;
          uop_busy[uop_count] = 1'b0;
          uop_count++;
        end
      end
    end
  end

  // Match writeback answers to the results presented two edges earlier
  int presented [2][4];

  initial begin
    for (int port = 0; port < 4; port++) begin
      presented[0][port] = -1;
      presented[1][port] = -1;
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      int uop;
      uop = presented[1][port];
      if (uop >= 0 && wb_grant[port] === 1'b1) begin
        uop_reg[uop] = wb_reg[7*port +: 7];
        uop_granted[uop] = 1'b1;
        uop_busy[uop] = 1'b0;
        written_back++;
      end else if (uop >= 0) begin
        uop_busy[uop] = 1'b0;
      end
      presented[1][port] = presented[0][port];
      presented[0][port] = -1;
      for (int index = 0; index < uop_count; index++) begin
        if (wb_valid[port] && wb_tag[8*port +: 8] == uop_tag[index] && uop_busy[index]) begin
          presented[0][port] = index;
        end
      end
    end
  end

  // Step to just after the next clk edge
  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  // Present one group of four micro-ops
  // Slot k writes register base + k and reads the register of the slot
  // before it, so every group has dependencies inside it.
  task automatic decode(input int base);
    int waited;
    dec_valid = 1'b1;
    dec_uop_valid = 4'hf;
    dec_dst_valid = 4'hf;
    dec_src1_valid = 4'hf;
    dec_src2_valid = 4'h6;
    dec_last = 4'hf;
    for (int slot = 0; slot < 4; slot++) begin
      dec_dst[5*slot +: 5] = 5'((base + slot) % 31 + 1);
      dec_src1[5*slot +: 5] = 5'((base + slot + 30) % 31 + 1);
      dec_src2[5*slot +: 5] = 5'(slot);
    end
    waited = 0;
    @(posedge clk);
    while (dec_ready !== 1'b1 && waited < 64) begin
      waited++;
      @(posedge clk);
    end
    #0.1;
    dec_valid = 1'b0;
    dec_uop_valid = '0;
    dec_dst_valid = '0;
    dec_src1_valid = '0;
    dec_src2_valid = '0;
    dec_last = '0;
    if (waited == 64) begin
      $display("xcheck_tb: FAIL decode group %0d never taken", base);
      errors++;
    end
  endtask

  // Write back every renamed micro-op
  // A free port is used for each result that waits, and a refused result is
  // presented again on a port whose bank is not empty.
  task automatic write_back();
    for (int cycle = 0; cycle < 200 && written_back < uop_count; cycle++) begin
      int next;
      wb_valid = '0;
      next = 0;
      for (int port = 0; port < 4; port++) begin
        while (next < uop_count && (uop_granted[next] || uop_busy[next])) begin
          next++;
        end
        if (next < uop_count && !wb_bank_empty[port]) begin
          wb_valid[port] = 1'b1;
          wb_tag[8*port +: 8] = uop_tag[next];
          wb_seq[8*port +: 8] = uop_seq[next];
          wb_data[64*port +: 64] = {32'hc0de_0000 + 32'(next), 24'd0, uop_tag[next]};
          uop_busy[next] = 1'b1;
          next++;
        end
      end
      step();
      wb_valid = '0;
    end
    step(4);
    if (written_back < uop_count) begin
      $display("xcheck_tb: FAIL %0d of %0d results granted", written_back, uop_count);
      errors++;
    end
  endtask

  // Read the written tags, three slots to a tag
  // Three reads of one bank in a cycle make one of them replay.
  task automatic read_operands();
    for (int first = 0; first < written_back; first += 3) begin
      for (int slot = 0; slot < 8; slot++) begin
        int uop;
        uop = first + slot / 3;
        iss_valid[slot] = uop < written_back;
        iss_tag[8*slot +: 8] = uop < written_back ? uop_tag[uop] : 8'd0;
      end
      step();
    end
    iss_valid = '0;
    iss_tag = '0;
    step(6);
  endtask

  // Read every committed tag of the reset state
  // Eight consecutive tags take two read ports of each bank, so every read
  // must deliver.
  task automatic read_committed();
    for (int first = 0; first < 32; first += 8) begin
      for (int slot = 0; slot < 8; slot++) begin
        iss_tag[8*slot +: 8] = 8'(first + slot);
      end
      iss_valid = 8'hff;
      iss_reset_state = 8'hff;
      step();
    end
    iss_valid = '0;
    iss_tag = '0;
    iss_reset_state = '0;
    step(6);
  endtask

  // Retire in program order, one micro-op to an instruction
  task automatic retire_all();
    while (retired < written_back) begin
      ret_valid = '0;
      ret_dst_valid = '0;
      ret_last = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (retired < written_back) begin
          ret_valid[slot] = 1'b1;
          ret_dst_valid[slot] = 1'b1;
          ret_last[slot] = 1'b1;
          ret_dst[5*slot +: 5] = uop_dst[retired];
          ret_tag[8*slot +: 8] = uop_tag[retired];
          ret_reg[7*slot +: 7] = uop_reg[retired];
          retired++;
        end
      end
      step();
    end
    ret_valid = '0;
    ret_dst_valid = '0;
    ret_last = '0;
    ret_dst = '0;
    ret_tag = '0;
    ret_reg = '0;
    step(4);
  endtask

  // Forget the micro-ops that a reset or flush discarded
  task automatic forget();
    uop_count = 0;
    written_back = 0;
    retired = 0;
  endtask

  // Write and read over AXI4-Lite
  // Each handshake is seen at the aclk edge that takes it, and the valid
  // drops just after that edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    logic answered;
    int   waited;
    @(posedge aclk);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    answered = 1'b0;
    waited = 0;
    while (!answered && waited < 32) begin
      @(posedge aclk);
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      answered = !axi_awvalid && !axi_wvalid && axi_bvalid === 1'b1;
      waited++;
      #0.1;
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b0;
    if (!answered) begin
      $display("xcheck_tb: FAIL write of 0x%03h not answered", address);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    logic address_taken;
    logic answered;
    int   waited;
    @(posedge aclk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    answered = 1'b0;
    waited = 0;
    while (!answered && waited < 32) begin
      @(posedge aclk);
      address_taken = axi_arvalid && axi_arready === 1'b1;
      answered = !axi_arvalid && axi_rvalid === 1'b1;
      waited++;
      #0.1;
      if (address_taken) axi_arvalid = 1'b0;
    end
    axi_rready = 1'b0;
    if (!answered) begin
      $display("xcheck_tb: FAIL read of 0x%03h not answered", address);
      errors++;
    end
  endtask

  // Run a little traffic on every port
  task automatic traffic(input int groups);
    ren_ready = 1'b1;
    for (int group = 0; group < groups; group++) begin
      decode(4 * group);
    end
    step(6);
    write_back();
    read_operands();
    retire_all();
    axi_write(12'h004, 32'd8);
    axi_read(12'h004);
    axi_read(12'h008);
    axi_read(12'h010);
    axi_read(12'h108);
    axi_read(12'h800);
    $display("xcheck_tb: %0d micro-ops renamed, written back, read and retired", uop_count);
  endtask

  // Release both resets and start checking where the logic has left reset
  // The clk logic runs from the cycle after clk edge 1 of the release, and
  // the aclk registers from the cycle after aclk edge 1.
  task automatic release_resets();
    @(posedge aclk);
    #0.1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        repeat (2) @(posedge aclk);
        axi_checking = 1'b1;
      end
    join
  endtask

  initial begin
    // Hold both resets from time zero with every register unknown
    $display("xcheck_tb: both resets active, NUM_TAGS %0d", NUM_TAGS);
    repeat (20) @(posedge clk);
    release_resets();
    $display("xcheck_tb: resets released at %0.3f ns", $realtime);

    // Idle, then reads of the committed tags
    step(64);
    read_committed();
    $display("xcheck_tb: idle and committed reads done, %0d errors", errors);

    // Traffic
    traffic(4);
    $display("xcheck_tb: traffic done, %0d errors", errors);

    // Flush with a group in flight
    forget();
    decode(16);
    decode(20);
    step(2);
    ret_flush = 1'b1;
    step();
    ret_flush = 1'b0;
    step(16);
    forget();
    traffic(2);
    $display("xcheck_tb: flush and traffic done, %0d errors", errors);

    // Core reset alone in mid-traffic
    forget();
    decode(8);
    rst_n = 1'b0;
    step(12);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    step(16);
    read_committed();
    forget();
    traffic(2);
    $display("xcheck_tb: core reset and traffic done, %0d errors", errors);

    // AXI4-Lite reset alone
    @(posedge aclk);
    #0.1;
    aresetn = 1'b0;
    repeat (10) @(posedge aclk);
    #0.1;
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    axi_read(12'h004);
    forget();
    traffic(1);
    step(16);

    $display("xcheck_tb: %0d clk and %0d aclk cycles checked", clk_checked, axi_checked);
    $display("xcheck_tb: %0d operands, %0d replays, %0d grants and %0d AXI4-Lite response cycles seen",
             operands, replays, grants, responses);
    if (operands == 0 || replays == 0 || grants == 0 || responses == 0) begin
      $display("xcheck_tb: FAIL the traffic missed a kind of answer");
    end else if (errors > 0) begin
      $display("xcheck_tb: FAIL %0d errors", errors);
    end else begin
      $display("xcheck_tb: PASS");
    end
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #20000;
    $display("xcheck_tb: FAIL time-out");
    $finish;
  end

endmodule
