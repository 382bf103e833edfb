// AXI4-Lite slave with one write and one read in flight
module pfd_cluster_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_allowed,

  // Address bits 1:0 and data bits 31:8 reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  input  logic [31:0] axi_wdata,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        write_valid,
  output logic [11:2] write_address,
  output logic [7:0]  write_data,
  output logic [3:0]  write_strobe,
  output logic [11:2] read_address,
  input  logic [31:0] read_data
);

  // Write: address and data in either order, committed when both are here
  logic        address_held;
  logic        data_held;
  logic [11:2] address_saved;
  logic [7:0]  data_saved;
  logic [3:0]  strobe_saved;
  logic        address_fire;
  logic        data_fire;
  logic        address_have;
  logic        data_have;
  logic        bvalid_next;

  assign address_fire = axi_awvalid & axi_awready;
  assign data_fire    = axi_wvalid & axi_wready;
  assign address_have = address_held | address_fire;
  assign data_have    = data_held | data_fire;
  assign write_valid  = address_have & data_have;

  assign write_address = address_held ? address_saved : axi_awaddr[11:2];
  assign write_data    = data_held ? data_saved : axi_wdata[7:0];
  assign write_strobe  = data_held ? strobe_saved : axi_wstrb;

  assign bvalid_next = write_valid | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axi_bvalid   <= 1'b0;
    end else begin
      address_held <= address_have & ~write_valid;
      data_held    <= data_have & ~write_valid;
      axi_bvalid   <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (address_fire) begin
      address_saved <= axi_awaddr[11:2];
    end
    if (data_fire) begin
      data_saved   <= axi_wdata[7:0];
      strobe_saved <= axi_wstrb;
    end
  end

  // Read: data is taken at the address handshake
  logic read_fire;
  logic rvalid_next;

  assign read_address = axi_araddr[11:2];
  assign read_fire    = axi_arvalid & axi_arready;
  assign rvalid_next  = read_fire | (axi_rvalid & ~axi_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      axi_rdata <= read_data;
    end
  end

  // Ready registers fall with the second synchronizer stage, as at the ingress
  always_ff @(posedge clk) begin
    if (!ready_allowed) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else if (!rst_n) begin
      axi_awready <= 1'b1;
      axi_wready  <= 1'b1;
      axi_arready <= 1'b1;
    end else begin
      axi_awready <= ~(address_have & ~write_valid) & ~bvalid_next;
      axi_wready  <= ~(data_have & ~write_valid) & ~bvalid_next;
      axi_arready <= ~rvalid_next;
    end
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

endmodule
