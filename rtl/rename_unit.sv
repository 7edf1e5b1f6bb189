// Rename and late-allocation unit

module rename_unit #(
  parameter int NUM_TAGS = 128
) (
  // Clocks, resets and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Decode
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [3:0]   dec_uop_valid,
  input  logic [19:0]  dec_src1,
  input  logic [3:0]   dec_src1_valid,
  input  logic [19:0]  dec_src2,
  input  logic [3:0]   dec_src2_valid,
  input  logic [19:0]  dec_dst,
  input  logic [3:0]   dec_dst_valid,
  input  logic [3:0]   dec_last,

  // Renamed micro-ops
  output logic         ren_valid,
  input  logic         ren_ready,
  output logic [3:0]   ren_uop_valid,
  output logic [31:0]  ren_src1_tag,
  output logic [3:0]   ren_src1_valid,
  output logic [31:0]  ren_src2_tag,
  output logic [3:0]   ren_src2_valid,
  output logic [31:0]  ren_dst_tag,
  output logic [3:0]   ren_dst_valid,
  output logic [19:0]  ren_dst,
  output logic [31:0]  ren_seq,
  output logic [3:0]   ren_last,

  // Operand read
  input  logic [7:0]   iss_valid,
  input  logic [63:0]  iss_tag,
  output logic [7:0]   opr_valid,
  output logic [7:0]   opr_replay,
  output logic [511:0] opr_data,

  // Writeback
  input  logic [3:0]   wb_valid,
  input  logic [31:0]  wb_tag,
  input  logic [31:0]  wb_seq,
  input  logic [255:0] wb_data,
  output logic [3:0]   wb_grant,
  output logic [3:0]   wb_refuse,
  output logic [27:0]  wb_reg,
  output logic [3:0]   wb_bank_empty,

  // Retire
  input  logic [3:0]   ret_valid,
  input  logic [19:0]  ret_dst,
  input  logic [3:0]   ret_dst_valid,
  input  logic [31:0]  ret_tag,
  input  logic [27:0]  ret_reg,
  input  logic [3:0]   ret_last,
  input  logic         ret_flush,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // One copy of the clk reset register for each unit
  localparam int RESET_RENAME = 0;
  localparam int RESET_FREE_LIST = 1;
  localparam int RESET_COMMIT = 2;
  localparam int RESET_ALLOC = 3;
  localparam int RESET_MAP = 7;
  localparam int RESET_OPERANDS = 8;
  localparam int RESET_COUNTERS = 9;
  localparam int RESET_AXI = 10;
  localparam int RESET_COPIES = 11;

  logic [RESET_COPIES-1:0] clk_reset;
  logic                clk_ports_open;
  logic                axi_reset;
  logic                axi_ports_open;

  logic [7:0]          head_seq;
  logic [3:0]          recovery_stage;
  logic [255:0]        committed_tags;
  logic [6:0]          commit_valid;
  logic [55:0]         commit_tag;
  logic [48:0]         commit_reg;
  logic [3:0]          release_valid;
  logic [31:0]         release_tag;
  logic [27:0]         release_reg;

  logic [2:0]          take_count;
  logic [31:0]         buffer_tag;
  logic [3:0]          buffer_count;
  logic [NUM_TAGS-1:0] clear_vector;
  logic [NUM_TAGS-1:0] committed_vector;
  logic [8:0]          free_tags;

  logic [4:0]          reserve_active;
  logic [23:0]         bank_free;
  logic [3:0]          alloc_request;
  logic [3:0]          alloc_grant;
  logic [31:0]         alloc_tag;
  logic [19:0]         alloc_index;
  logic [255:0]        alloc_data;

  logic [63:0]         lookup_tag;
  logic [7:0]          lookup_found;
  logic [55:0]         lookup_reg;
  logic [7:0]          macro_read_enable;
  logic [39:0]         macro_read_address;
  logic [511:0]        macro_read_data;

  logic                decoded_group;
  logic [2:0]          renamed_uops;
  logic [2:0]          retired_uops;
  logic                flush_taken;
  logic [2:0]          protocol_error;
  logic [287:0]        counter_values;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Resets
  reset_control #(
    .COPIES (RESET_COPIES)
  ) u_reset_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .clk_reset      (clk_reset),
    .clk_ports_open (clk_ports_open),
    .axi_reset      (axi_reset),
    .axi_ports_open (axi_ports_open)
  );

  // Rename
  rename_stage u_rename_stage (
    .clk            (clk),
    .clk_reset      (clk_reset[RESET_RENAME]),
    .scan_en        (scan_en),
    .clk_ports_open (clk_ports_open),
    .ret_flush      (ret_flush),
    .recovery_stage (recovery_stage),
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
    .buffer_tag     (buffer_tag),
    .buffer_count   (buffer_count),
    .take_count     (take_count),
    .committed_tags (committed_tags),
    .head_seq       (head_seq),
    .decoded_group  (decoded_group),
    .renamed_uops   (renamed_uops)
  );

  // Tag free list
  tag_free_list #(
    .NUM_TAGS (NUM_TAGS)
  ) u_tag_free_list (
    .clk              (clk),
    .clk_reset        (clk_reset[RESET_FREE_LIST]),
    .recovery_stage   (recovery_stage[1:0]),
    .take_count       (take_count),
    .buffer_tag       (buffer_tag),
    .buffer_count     (buffer_count),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .commit_valid     (commit_valid),
    .commit_tag       (commit_tag),
    .clear_vector     (clear_vector),
    .committed_vector (committed_vector),
    .free_tags        (free_tags)
  );

  // Retire
  commit_map u_commit_map (
    .clk            (clk),
    .clk_reset      (clk_reset[RESET_COMMIT]),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_dst        (ret_dst),
    .ret_dst_valid  (ret_dst_valid),
    .ret_tag        (ret_tag),
    .ret_reg        (ret_reg),
    .ret_last       (ret_last),
    .ret_flush      (ret_flush),
    .head_seq       (head_seq),
    .recovery_stage (recovery_stage),
    .committed_tags (committed_tags),
    .commit_valid   (commit_valid),
    .commit_tag     (commit_tag),
    .commit_reg     (commit_reg),
    .release_valid  (release_valid),
    .release_tag    (release_tag),
    .release_reg    (release_reg),
    .retired_uops   (retired_uops),
    .flush_taken    (flush_taken),
    .protocol_error (protocol_error)
  );

  // Allocators, one per bank
  for (genvar bank = 0; bank < 4; bank++) begin : gen_alloc
    bank_allocator #(
      .BANK (2'(bank))
    ) u_bank_allocator (
      .clk            (clk),
      .clk_reset      (clk_reset[RESET_ALLOC + bank]),
      .scan_en        (scan_en),
      .recovery_stage (recovery_stage),
      .wb_valid       (wb_valid[bank]),
      .wb_tag         (wb_tag[8*bank +: 8]),
      .wb_seq         (wb_seq[8*bank +: 8]),
      .wb_data        (wb_data[64*bank +: 64]),
      .wb_grant       (wb_grant[bank]),
      .wb_refuse      (wb_refuse[bank]),
      .wb_reg         (wb_reg[7*bank +: 7]),
      .wb_bank_empty  (wb_bank_empty[bank]),
      .head_seq       (head_seq),
      .reserve_active (reserve_active),
      .free_count     (bank_free[6*bank +: 6]),
      .release_valid  (release_valid),
      .release_reg    (release_reg),
      .commit_valid   (commit_valid),
      .commit_reg     (commit_reg),
      .alloc_request  (alloc_request[bank]),
      .alloc_grant    (alloc_grant[bank]),
      .alloc_tag      (alloc_tag[8*bank +: 8]),
      .alloc_index    (alloc_index[5*bank +: 5]),
      .alloc_data     (alloc_data[64*bank +: 64])
    );
  end

  // Map
  register_map #(
    .NUM_TAGS (NUM_TAGS)
  ) u_register_map (
    .clk              (clk),
    .clk_reset        (clk_reset[RESET_MAP]),
    .scan_en          (scan_en),
    .recovery_stage   (recovery_stage),
    .write_request    (alloc_request),
    .write_enable     (alloc_grant),
    .write_tag        (alloc_tag),
    .write_index      (alloc_index),
    .clear_vector     (clear_vector),
    .committed_vector (committed_vector),
    .read_tag         (lookup_tag),
    .read_found       (lookup_found),
    .read_reg         (lookup_reg)
  );

  // Operand read
  operand_read u_operand_read (
    .clk                (clk),
    .clk_reset          (clk_reset[RESET_OPERANDS]),
    .scan_en            (scan_en),
    .recovery_stage     (recovery_stage),
    .iss_valid          (iss_valid),
    .iss_tag            (iss_tag),
    .opr_valid          (opr_valid),
    .opr_replay         (opr_replay),
    .opr_data           (opr_data),
    .lookup_tag         (lookup_tag),
    .lookup_found       (lookup_found),
    .lookup_reg         (lookup_reg),
    .alloc_grant        (alloc_grant),
    .alloc_tag          (alloc_tag),
    .alloc_index        (alloc_index),
    .macro_read_enable  (macro_read_enable),
    .macro_read_address (macro_read_address),
    .macro_read_data    (macro_read_data)
  );

  // Register banks, two copies each
  // Copy 0 serves read port 0 and copy 1 read port 1, and both take every
  // write of the bank.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
      localparam int PORT = 2 * bank + copy;

      bank_sram u_bank_sram (
        .clk           (clk),
        .read_enable   (macro_read_enable[PORT]),
        .read_address  (macro_read_address[5*PORT +: 5]),
        .read_data     (macro_read_data[64*PORT +: 64]),
        .write_enable  (alloc_grant[bank]),
        .write_address (alloc_index[5*bank +: 5]),
        .write_data    (alloc_data[64*bank +: 64])
      );
    end
  end

  // Counters
  event_counters u_event_counters (
    .clk            (clk),
    .clk_reset      (clk_reset[RESET_COUNTERS]),
    .scan_en        (scan_en),
    .decoded_group  (decoded_group),
    .renamed_uops   (renamed_uops),
    .grants         (wb_grant),
    .refusals       (wb_refuse),
    .reads          (opr_valid),
    .replays        (opr_replay),
    .retired_uops   (retired_uops),
    .flush_taken    (flush_taken),
    .protocol_error (protocol_error),
    .counter_values (counter_values)
  );

  // Configuration and status
  axi_regs #(
    .NUM_TAGS (NUM_TAGS)
  ) u_axi_regs (
    .aclk           (aclk),
    .aresetn        (aresetn),
    .axi_reset      (axi_reset),
    .axi_ports_open (axi_ports_open),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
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
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .clk            (clk),
    .clk_reset      (clk_reset[RESET_AXI]),
    .recovery_last  (recovery_stage[3]),
    .bank_free      (bank_free),
    .free_tags      (free_tags),
    .counter_values (counter_values),
    .reserve_active (reserve_active)
  );

endmodule
