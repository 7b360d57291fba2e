// AXI4-Lite slave

module llc_axi_slave (
  input  logic        clk_axi,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite port
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register access
  output logic        access_write,
  output logic [11:2] access_write_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_write_strobe,
  output logic [11:2] access_read_address,
  input  logic [31:0] access_read_data
);

  logic aw_seen;
  logic w_seen;
  logic ar_seen;
  logic busy;
  logic prefer_read;
  logic write_ready;
  logic pick_write;
  logic pick_read;

  // Register every input pin in every cycle
  always_ff @(posedge clk_axi) begin
    aw_seen <= axi_awvalid;
    w_seen <= axi_wvalid;
    ar_seen <= axi_arvalid;
    access_write_address <= axi_awaddr[11:2];
    access_write_data <= axi_wdata;
    access_write_strobe <= axi_wstrb;
    access_read_address <= axi_araddr[11:2];
  end

  // Raise ready for one cycle on a request seen in the cycle before, so that the address and data registers
  // already hold it. Ready needs the core out of reset, and an address and its data together for a write.
  assign pick_write = aw_seen & w_seen & (~ar_seen | ~prefer_read);
  assign pick_read = ar_seen & ~pick_write;

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
      busy <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      write_ready <= ~busy & core_rst_n & pick_write;
      axi_arready <= ~busy & core_rst_n & pick_read;
      if (!busy && core_rst_n && (pick_write || pick_read)) begin
        busy <= 1'b1;
        prefer_read <= pick_write;
      end else if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
        busy <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // Act on the register file in the handshake cycle
  assign access_write = write_ready;

  // Answer in the next cycle
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (write_ready) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (axi_arready) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_arready) begin
      axi_rdata <= access_read_data;
    end
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

endmodule
