// AXI4-Lite slave and registers on one clock

module axi_reset_skew_dut
  import llc_pkg::*;
(
  input  logic        clock,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite port
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Core side of the registers
  input  logic        inject_take,
  input  logic        init_done,
  input  logic [5:0]  fill_used,
  input  logic [3:0]  evict_used,
  input  logic [4:0]  hoq_used,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_evict,
  input  logic        event_ce,
  input  logic        event_ue,
  input  logic [41:0] error_la,

  // Internal state that the harness checks
  output logic        slave_busy
);

  logic        access_write;
  logic [11:2] access_write_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_write_strobe;
  logic [11:2] access_read_address;
  logic [31:0] access_read_data;

  // Slave and registers, wired as in the slice
  llc_axi_slave u_axi (
    .clk_axi(clock),
    .axi_rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .access_write(access_write),
    .access_write_address(access_write_address),
    .access_write_data(access_write_data),
    .access_write_strobe(access_write_strobe),
    .access_read_address(access_read_address),
    .access_read_data(access_read_data)
  );

  // Every clk edge is a clk_axi edge here, so the write strobe is always open
  llc_registers #(
    .PST_ENTRIES(PST_FILL_ENTRIES)
  ) u_registers (
    .clk(clock),
    .rst_n(core_rst_n),
    .axi_edge(1'b1),
    .access_write(access_write),
    .access_write_address(access_write_address),
    .access_write_data(access_write_data),
    .access_write_strobe(access_write_strobe),
    .access_read_address(access_read_address),
    .access_read_data(access_read_data),
    .cfg_enable(),
    .cfg_key0(),
    .cfg_key1(),
    .cfg_key2(),
    .inject_arm(),
    .inject_two(),
    .inject_bit_a(),
    .inject_bit_b(),
    .inject_take(inject_take),
    .init_done(init_done),
    .fill_used(fill_used),
    .evict_used(evict_used),
    .hoq_used(hoq_used),
    .event_hit(event_hit),
    .event_miss(event_miss),
    .event_evict(event_evict),
    .event_ce(event_ce),
    .event_ue(event_ue),
    .error_la(error_la)
  );

  // Bring out the slave's busy flag by name
  assign slave_busy = u_axi.busy;

endmodule
