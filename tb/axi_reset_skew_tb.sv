// AXI4-Lite slave under a skewed core reset

module axi_reset_skew_tb
  import llc_pkg::*;
(
  input logic        clock,
  input logic        core_rst_n,

  // AXI4-Lite master
  input logic        axi_awvalid,
  input logic [11:0] axi_awaddr,
  input logic        axi_wvalid,
  input logic [31:0] axi_wdata,
  input logic [3:0]  axi_wstrb,
  input logic        axi_bready,
  input logic        axi_arvalid,
  input logic [11:0] axi_araddr,
  input logic        axi_rready,

  // Core side of the registers
  input logic        inject_take,
  input logic        init_done,
  input logic [5:0]  fill_used,
  input logic [3:0]  evict_used,
  input logic [4:0]  hoq_used,
  input logic        event_hit,
  input logic        event_miss,
  input logic        event_evict,
  input logic        event_ce,
  input logic        event_ue,
  input logic [41:0] error_la
);

  // CONFIG at 0x008 holds the PST entries, 8 eviction entries and 16 hold-off queue entries
  localparam logic [9:0] CONFIG_WORD = 10'h002;
  localparam logic [31:0] CONFIG_VALUE = {11'd0, 5'd16, 4'd0, 4'd8, 8'(PST_FILL_ENTRIES)};

  // Bound the cycles that an access waits with the core out of reset and every response taken
  // A read that comes with a write already seen waits for its own valid to be registered, the write's ready, the
  // write's handshake, its response and the idle cycle after it.
  localparam logic [3:0] WAIT_BOUND = 4'd5;

  logic        axi_reset_done = 1'b0;
  logic        core_rst_n_last;
  logic        core_rst_n_last2;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        slave_busy;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        b_take;
  logic        r_take;
  logic        aw_waiting;
  logic        w_waiting;
  logic        ar_waiting;
  logic [11:0] aw_address_last;
  logic [31:0] w_data_last;
  logic [3:0]  w_strobe_last;
  logic [11:0] ar_address_last;
  logic [1:0]  writes_owed;
  logic [1:0]  reads_owed;
  logic [9:0]  read_word;
  logic        read_in_reset;
  logic        read_out_of_reset;
  logic        r_waiting;
  logic [31:0] r_data_last;
  logic        wait_counted;
  logic [3:0]  write_wait;
  logic [3:0]  read_wait;

  // Slave and registers with the skewed core reset
  axi_reset_skew_dut u_dut (
    .clock(clock),
    .axi_rst_n(axi_reset_done),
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
    .error_la(error_la),
    .slave_busy(slave_busy)
  );

  // Hold the AXI4-Lite reset for the first cycle only
  always_ff @(posedge clock) begin
    axi_reset_done <= 1'b1;
  end

  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept = axi_wvalid & axi_wready;
  assign ar_accept = axi_arvalid & axi_arready;
  assign b_take = axi_bvalid & axi_bready;
  assign r_take = axi_rvalid & axi_rready;

  // Remember the last cycle of every channel
  always_ff @(posedge clock) begin
    core_rst_n_last <= core_rst_n;
    core_rst_n_last2 <= core_rst_n_last;
    aw_waiting <= axi_reset_done & axi_awvalid & ~axi_awready;
    w_waiting <= axi_reset_done & axi_wvalid & ~axi_wready;
    ar_waiting <= axi_reset_done & axi_arvalid & ~axi_arready;
    aw_address_last <= axi_awaddr;
    w_data_last <= axi_wdata;
    w_strobe_last <= axi_wstrb;
    ar_address_last <= axi_araddr;
    r_waiting <= axi_reset_done & axi_rvalid & ~axi_rready;
    r_data_last <= axi_rdata;
  end

  // Keep the master to the protocol
  always_comb begin
    if (!axi_reset_done) begin
      master_idle_in_reset: assume (!axi_awvalid && !axi_wvalid && !axi_arvalid);
    end
    if (aw_waiting) begin
      master_holds_aw: assume (axi_awvalid && axi_awaddr == aw_address_last);
    end
    if (w_waiting) begin
      master_holds_w: assume (axi_wvalid && axi_wdata == w_data_last && axi_wstrb == w_strobe_last);
    end
    if (ar_waiting) begin
      master_holds_ar: assume (axi_arvalid && axi_araddr == ar_address_last);
    end
  end

  // Count the responses owed and note what each read must return
  // The core reset of a cycle is what a flop samples at the edge that ends it, and a flop may see a fall one edge
  // late. A read taken with the reset low in its handshake cycle and the one before must therefore return 0, and
  // one taken with the reset high must return the register.
  always_ff @(posedge clock) begin
    if (!axi_reset_done) begin
      writes_owed <= 2'd0;
      reads_owed <= 2'd0;
    end else begin
      writes_owed <= writes_owed + 2'(aw_accept & w_accept) - 2'(b_take);
      reads_owed <= reads_owed + 2'(ar_accept) - 2'(r_take);
    end
    if (ar_accept) begin
      read_word <= axi_araddr[11:2];
      read_in_reset <= ~core_rst_n & ~core_rst_n_last;
      read_out_of_reset <= core_rst_n;
    end
  end

  // Count the cycles that a write or a read waits while it could be taken
  assign wait_counted = axi_reset_done & core_rst_n & axi_bready & axi_rready;

  always_ff @(posedge clock) begin
    if (wait_counted && axi_awvalid && axi_wvalid && !aw_accept) begin
      write_wait <= write_wait + 4'(write_wait != 4'hf);
    end else begin
      write_wait <= 4'd0;
    end
    if (wait_counted && axi_arvalid && !ar_accept) begin
      read_wait <= read_wait + 4'(read_wait != 4'hf);
    end else begin
      read_wait <= 4'd0;
    end
  end

  // Check the slave from the first cycle after its reset
  // A ready is set at the edge that starts its cycle, so the reset of the two cycles before decides it.
  always_comb begin
    if (axi_reset_done) begin
      owes_response: assert (!slave_busy || axi_bvalid || axi_rvalid);
      write_pair: assert (aw_accept == w_accept);
      one_at_a_time: assert (!(aw_accept || ar_accept) ||
                             (writes_owed == 2'd0 && reads_owed == 2'd0 && !(aw_accept && ar_accept)));
      write_response_owed: assert (!axi_bvalid || writes_owed != 2'd0);
      write_response_given: assert (writes_owed == 2'd0 || axi_bvalid);
      read_response_owed: assert (!axi_rvalid || reads_owed != 2'd0);
      read_response_given: assert (reads_owed == 2'd0 || axi_rvalid);
      read_data_held: assert (!r_waiting || axi_rdata == r_data_last);
      response_okay: assert ((!axi_bvalid || axi_bresp == 2'b00) && (!axi_rvalid || axi_rresp == 2'b00));
      accept_bound: assert (write_wait <= WAIT_BOUND && read_wait <= WAIT_BOUND);
      config_word: assert (!(axi_rvalid && read_word == CONFIG_WORD) ||
                           axi_rdata == 32'd0 || axi_rdata == CONFIG_VALUE);
      config_value: assert (!(axi_rvalid && read_word == CONFIG_WORD && read_out_of_reset) ||
                            axi_rdata == CONFIG_VALUE);
      read_in_reset_zero: assert (!(axi_rvalid && read_in_reset) || axi_rdata == 32'd0);
      ready_in_reset: assert (!(axi_awready || axi_wready || axi_arready) || core_rst_n_last || core_rst_n_last2);
    end
  end

endmodule
