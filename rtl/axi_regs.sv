// AXI4-Lite configuration and status registers

module axi_regs #(
  parameter int NUM_TAGS = 128
) (
  // AXI4-Lite slave
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         axi_reset,
  input  logic         axi_ports_open,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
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
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Core status
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         recovery_last,
  input  logic [23:0]  bank_free,
  input  logic [8:0]   free_tags,
  input  logic [287:0] counter_values,
  output logic [4:0]   reserve_active
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] CONFIG = 10'h000;
  localparam logic [9:0] RESERVE = 10'h001;
  localparam logic [9:0] RESERVE_ACTIVE = 10'h002;
  localparam logic [9:0] FREE_TAGS = 10'h003;
  localparam logic [9:0] BANK_FREE = 10'h004;
  localparam logic [9:0] COUNTER_FIRST = 10'h040;
  localparam logic [9:0] COUNTER_LAST = 10'h048;

  logic [4:0]  reserve_written;
  logic        write_address_held;
  logic [9:0]  write_address_kept;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [4:0]  write_data_kept;
  logic [4:0]  write_data;
  logic        write_data_high_kept;
  logic        write_data_high;
  logic        write_strobe_kept;
  logic        write_strobe;
  logic        write_commit;
  logic [1:0]  write_response;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        write_bvalid_next;
  logic        read_take;
  logic        read_valid_next;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  logic [6:0]  backing;
  logic        raise_allowed;

  // Take write address and data
  // A write is applied at the edge that takes its last half, so a read taken
  // at a later edge sees it. Both readies stay low while a response waits.
  always_comb begin
    logic address_here;
    logic data_here;
    address_here = write_address_held || (axi_awvalid && axi_awready);
    data_here = write_data_held || (axi_wvalid && axi_wready);
    write_commit = address_here && data_here;
    write_address_held_next = address_here && !write_commit;
    write_data_held_next = data_here && !write_commit;
  end

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      axi_awready <= axi_ports_open && !write_address_held_next && !write_bvalid_next;
      axi_wready <= axi_ports_open && !write_data_held_next && !write_bvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready) begin
      write_address_kept <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data_kept <= axi_wdata[4:0];
      write_data_high_kept <= |axi_wdata[31:5];
      write_strobe_kept <= axi_wstrb[0];
    end
  end

  assign write_address = write_address_held ? write_address_kept : axi_awaddr[11:2];
  assign write_data = write_data_held ? write_data_kept : axi_wdata[4:0];
  assign write_data_high = write_data_held ? write_data_high_kept : |axi_wdata[31:5];
  assign write_strobe = write_data_held ? write_strobe_kept : axi_wstrb[0];

  // Decode write
  // Only RESERVE is writable, and a word outside 4 to 16 is refused.
  always_comb begin
    if (write_address != RESERVE) begin
      write_response = SLVERR;
    end else if (!write_strobe) begin
      write_response = OKAY;
    end else if (write_data_high || write_data < 5'd4 || write_data > 5'd16) begin
      write_response = SLVERR;
    end else begin
      write_response = OKAY;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      reserve_written <= 5'd4;
    end else if (write_commit && write_address == RESERVE && write_strobe && write_response == OKAY) begin
      reserve_written <= write_data;
    end
  end

  // Answer write
  assign write_bvalid_next = write_commit || (axi_bvalid && !axi_bready);

  // Drop a waiting response from the first edge that samples aresetn active,
  // two edges ahead of the reset register, so that no valid is high in reset.
  always_ff @(posedge aclk) begin
    if (axi_reset || !aresetn) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else if (write_commit) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_response;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end
  end

  // Select read data
  // Core registers are sampled across the synchronous crossing at the edge
  // that takes the address.
  always_comb begin
    logic [9:0] address;
    address = axi_araddr[11:2];
    read_data = '0;
    read_response = OKAY;
    if (address == CONFIG) begin
      read_data[8:0] = 9'(NUM_TAGS);
    end else if (address == RESERVE) begin
      read_data[4:0] = reserve_written;
    end else if (address == RESERVE_ACTIVE) begin
      read_data[4:0] = reserve_active;
    end else if (address == FREE_TAGS) begin
      read_data[8:0] = free_tags;
    end else if (address == BANK_FREE) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_data[8*bank +: 6] = bank_free[6*bank +: 6];
      end
    end else if (address >= COUNTER_FIRST && address <= COUNTER_LAST) begin
      read_data = counter_values[32*(address - COUNTER_FIRST) +: 32];
    end else begin
      read_response = SLVERR;
    end
  end

  // Answer read
  assign read_take = axi_arvalid && axi_arready;
  assign read_valid_next = (axi_rvalid && !axi_rready) || read_take;

  always_ff @(posedge aclk) begin
    if (axi_reset || !aresetn) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else begin
      axi_rvalid <= read_valid_next;
      if (read_take) begin
        axi_rdata <= read_data;
        axi_rresp <= read_response;
      end else if (axi_rready) begin
        axi_rdata <= '0;
        axi_rresp <= OKAY;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      axi_arready <= 1'b0;
    end else begin
      axi_arready <= axi_ports_open && !read_valid_next;
    end
  end

  // Sum the registers that back a raised depth
  // One register per bank is left out, since a grant can take it in the
  // same cycle.
  always_comb begin
    backing = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [5:0] spare;
      spare = bank_free[6*bank +: 6] == 6'd0 ? 6'd0 : bank_free[6*bank +: 6] - 6'd1;
      backing = backing + (spare < {1'b0, reserve_written} ? {1'b0, spare} : {2'b00, reserve_written});
    end
    raise_allowed = backing >= {2'b00, reserve_written} || recovery_last;
  end

  // Follow written depth in the core clock
  // The written depth crosses from aclk without synchronizers, because the
  // clocks are synchronous and the path is timed.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      reserve_active <= 5'd4;
    end else if (reserve_written < reserve_active) begin
      reserve_active <= reserve_written;
    end else if (reserve_written > reserve_active && raise_allowed) begin
      reserve_active <= reserve_written;
    end
  end

endmodule
