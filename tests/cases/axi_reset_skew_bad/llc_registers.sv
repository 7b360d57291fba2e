// Configuration and status registers

module llc_registers
  import llc_pkg::*;
#(
  parameter int PST_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_edge,

  // Access from the AXI4-Lite slave
  input  logic        access_write,
  input  logic [11:2] access_write_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_write_strobe,
  input  logic [11:2] access_read_address,
  output logic [31:0] access_read_data,

  // Configuration
  output logic        cfg_enable,
  output logic [39:0] cfg_key0,
  output logic [39:0] cfg_key1,
  output logic [39:0] cfg_key2,

  // Error injection
  output logic        inject_arm,
  output logic        inject_two,
  output logic [8:0]  inject_bit_a,
  output logic [8:0]  inject_bit_b,
  input  logic        inject_take,

  // Status
  input  logic        init_done,
  input  logic [5:0]  fill_used,
  input  logic [3:0]  evict_used,
  input  logic [4:0]  hoq_used,

  // Events
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_evict,
  input  logic        event_ce,
  input  logic        event_ue,
  input  logic [41:0] error_la
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_KEY0_LO = 10'h004;
  localparam logic [9:0] ADDR_KEY0_HI = 10'h005;
  localparam logic [9:0] ADDR_KEY1_LO = 10'h006;
  localparam logic [9:0] ADDR_KEY1_HI = 10'h007;
  localparam logic [9:0] ADDR_KEY2_LO = 10'h008;
  localparam logic [9:0] ADDR_KEY2_HI = 10'h009;
  localparam logic [9:0] ADDR_INJECT = 10'h00c;
  localparam logic [9:0] ADDR_HIT_COUNT = 10'h010;
  localparam logic [9:0] ADDR_MISS_COUNT = 10'h011;
  localparam logic [9:0] ADDR_EVICT_COUNT = 10'h012;
  localparam logic [9:0] ADDR_CE_COUNT = 10'h013;
  localparam logic [9:0] ADDR_UE_COUNT = 10'h014;
  localparam logic [9:0] ADDR_ERR_ADDR_LO = 10'h016;
  localparam logic [9:0] ADDR_ERR_ADDR_HI = 10'h017;

  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_mask;
  logic [39:0] key [3];
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] evict_count;
  logic [31:0] ce_count;
  logic [31:0] ue_count;
  logic [41:0] error_address;
  logic        error_valid;
  logic        inject_write;
  logic [31:0] inject_word;
  logic [31:0] read_word;

  // Write in the clk cycle that ends on a clk_axi edge. The slave holds the access for the whole clk_axi cycle,
  // that is two clk cycles, and axi_edge marks the second, so each access acts exactly once.
  assign write_now = access_write & axi_edge;
  assign write_word = access_write_address;

  for (genvar i = 0; i < 4; i++) begin : gen_mask
    assign write_mask[8 * i +: 8] = {8{access_write_strobe[i]}};
  end

  // Set ENABLE by writing 1; only a core reset clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (write_now && write_word == ADDR_CTRL && access_write_strobe[0] && access_write_data[0]) begin
      cfg_enable <= 1'b1;
    end
  end

  // Accept key writes only while the slice is disabled
  for (genvar k = 0; k < 3; k++) begin : gen_key
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key[k] <= 40'd0;
      end else if (write_now && !cfg_enable) begin
        if (write_word == ADDR_KEY0_LO + 10'(2 * k)) begin
          key[k][31:0] <= (key[k][31:0] & ~write_mask) | (access_write_data & write_mask);
        end
        if (write_word == ADDR_KEY0_HI + 10'(2 * k) && access_write_strobe[0]) begin
          key[k][39:32] <= access_write_data[7:0];
        end
      end
    end
  end

  assign cfg_key0 = key[0];
  assign cfg_key1 = key[1];
  assign cfg_key2 = key[2];

  // Clear ARM when the scheduler takes the injection, unless software writes it in the same cycle
  assign inject_write = write_now && write_word == ADDR_INJECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_two <= 1'b0;
      inject_bit_a <= 9'd0;
      inject_bit_b <= 9'd0;
    end else begin
      if (inject_write && access_write_strobe[0]) begin
        inject_bit_a[7:0] <= access_write_data[7:0];
      end
      if (inject_write && access_write_strobe[1]) begin
        inject_bit_a[8] <= access_write_data[8];
      end
      if (inject_write && access_write_strobe[2]) begin
        inject_bit_b[7:0] <= access_write_data[23:16];
      end
      if (inject_write && access_write_strobe[3]) begin
        inject_bit_b[8] <= access_write_data[24];
        inject_two <= access_write_data[30];
        inject_arm <= access_write_data[31];
      end else if (inject_take) begin
        inject_arm <= 1'b0;
      end
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= 32'd0;
      miss_count <= 32'd0;
      evict_count <= 32'd0;
      ce_count <= 32'd0;
      ue_count <= 32'd0;
    end else begin
      hit_count <= hit_count + 32'(event_hit);
      miss_count <= miss_count + 32'(event_miss);
      evict_count <= evict_count + 32'(event_evict);
      ce_count <= ce_count + 32'(event_ce);
      ue_count <= ue_count + 32'(event_ue);
    end
  end

  // Log the last line read with an uncorrectable word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_address <= 42'd0;
      error_valid <= 1'b0;
    end else if (event_ue) begin
      error_address <= error_la;
      error_valid <= 1'b1;
    end
  end

  // Read, returning 0 while the core is in reset
  assign inject_word = {inject_arm, inject_two, 5'd0, inject_bit_b, 7'd0, inject_bit_a};

  always_comb begin
    case (access_read_address)
      ADDR_CTRL: read_word = {31'd0, cfg_enable};
      ADDR_STATUS: read_word = {3'd0, hoq_used, 4'd0, evict_used, 2'd0, fill_used, 7'd0, init_done};
      ADDR_CONFIG: read_word = {11'd0, 5'(HOQ_ENTRIES), 4'd0, 4'(EVICT_ENTRIES), 8'(PST_ENTRIES)};
      ADDR_KEY0_LO: read_word = key[0][31:0];
      ADDR_KEY0_HI: read_word = {24'd0, key[0][39:32]};
      ADDR_KEY1_LO: read_word = key[1][31:0];
      ADDR_KEY1_HI: read_word = {24'd0, key[1][39:32]};
      ADDR_KEY2_LO: read_word = key[2][31:0];
      ADDR_KEY2_HI: read_word = {24'd0, key[2][39:32]};
      ADDR_INJECT: read_word = inject_word;
      ADDR_HIT_COUNT: read_word = hit_count;
      ADDR_MISS_COUNT: read_word = miss_count;
      ADDR_EVICT_COUNT: read_word = evict_count;
      ADDR_CE_COUNT: read_word = ce_count;
      ADDR_UE_COUNT: read_word = ue_count;
      ADDR_ERR_ADDR_LO: read_word = error_address[31:0];
      ADDR_ERR_ADDR_HI: read_word = {error_valid, 21'd0, error_address[41:32]};
      default: read_word = 32'd0;
    endcase
  end

  assign access_read_data = rst_n ? read_word : 32'd0;

endmodule
