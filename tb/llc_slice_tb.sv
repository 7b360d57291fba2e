// LLC slice testbench

`timescale 1ns/1ps

// Lost cycles at the bank scheduler, recorded by the checker that the bench runner binds into the RTL
// A fill that loses an eighth cycle running would set off change b's priority, so the bound is seven.
package llc_lost_cycle_pkg;

  int bound = 7;
  bit attached;
  int longest;
  int longest_bank;
  int runs;
  int window;
  string faults [$];

endpackage

module llc_slice_tb;

  import llc_model_pkg::*;

  // Clock and divider

  real period_ns;
  logic clk;
  logic div_clock;
  logic div_phase;
  logic div_phase_late;
  logic div_phase_pin;
  logic rst_n;
  logic rst_axi_n;
  longint unsigned cycle;
  bit clock_started;

  // Slice ports

  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  logic mesh_req_valid;
  logic mesh_req_ready;
  logic [95:0] mesh_req_data;
  logic mesh_wdat_valid;
  logic mesh_wdat_ready;
  logic [255:0] mesh_wdat_data;
  logic [31:0] mesh_wdat_be;
  logic mesh_fill_valid;
  logic mesh_fill_ready;
  logic [255:0] mesh_fill_data;
  logic [5:0] mesh_fill_id;
  logic mesh_rdat_valid;
  logic mesh_rdat_ready;
  logic [255:0] mesh_rdat_data;
  logic [17:0] mesh_rdat_id;
  logic mesh_rdat_last;
  logic mesh_rdat_err;
  logic mesh_miss_valid;
  logic mesh_miss_ready;
  logic [63:0] mesh_miss_data;
  logic mesh_evict_valid;
  logic mesh_evict_ready;
  logic [63:0] mesh_evict_data;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  llc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .div_phase       (div_phase_pin),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_data   (mesh_req_data),
    .mesh_wdat_valid (mesh_wdat_valid),
    .mesh_wdat_ready (mesh_wdat_ready),
    .mesh_wdat_data  (mesh_wdat_data),
    .mesh_wdat_be    (mesh_wdat_be),
    .mesh_fill_valid (mesh_fill_valid),
    .mesh_fill_ready (mesh_fill_ready),
    .mesh_fill_data  (mesh_fill_data),
    .mesh_fill_id    (mesh_fill_id),
    .mesh_rdat_valid (mesh_rdat_valid),
    .mesh_rdat_ready (mesh_rdat_ready),
    .mesh_rdat_data  (mesh_rdat_data),
    .mesh_rdat_id    (mesh_rdat_id),
    .mesh_rdat_last  (mesh_rdat_last),
    .mesh_rdat_err   (mesh_rdat_err),
    .mesh_miss_valid (mesh_miss_valid),
    .mesh_miss_ready (mesh_miss_ready),
    .mesh_miss_data  (mesh_miss_data),
    .mesh_evict_valid(mesh_evict_valid),
    .mesh_evict_ready(mesh_evict_ready),
    .mesh_evict_data (mesh_evict_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // Bench state

  string test_name;
  bit [63:0] seed;
  int errors;
  longint unsigned watchdog_cycles;
  bit judging;

  llc_random rng;
  llc_random rng_source;
  llc_random rng_sink;
  llc_random rng_memory;
  llc_random rng_axi;
  llc_model model;

  bit exact;
  bit arch_check;
  int fill_entries;

  // Back-pressure in percent of cycles
  int request_gap;
  int wdat_gap;
  int fill_gap;
  int rdat_ready_rate;
  int miss_ready_rate;
  int evict_ready_rate;
  int response_ready_rate;
  bit rdat_stall;
  bit evict_stall;
  bit evict_hold_header;
  bit evict_hold_last;
  bit miss_stall;
  bit random_stalls;
  int stall_left_rdat;
  int stall_left_evict;
  int fill_delay_min;
  int fill_delay_max;
  bit fill_auto;

  // Requests
  request_t request_queue [$];
  int requests_accepted;
  int pause_after_next;
  int pause_left;
  int lookups_since_reset;
  bit [17:0] next_id;
  bit [255:0] wdat_queue_data [$];
  bit [31:0] wdat_queue_be [$];
  int wdat_owed;
  bit ready_allowed;

  // Architectural state: every line's value after the writes accepted so far
  line_data_t arch [line_addr_t];

  typedef struct {
    line_addr_t la;
    line_data_t data;
    longint unsigned seq;
    longint unsigned accepted;
  } read_record_t;

  read_record_t reads_pending [bit [17:0]];
  longint unsigned read_seq;
  longint unsigned last_read_seq [line_addr_t];
  int rdat_beat;
  bit [17:0] rdat_id;
  int beats_received;
  int reads_completed;
  int last_latency;

  // Memory side
  typedef struct {
    bit busy;
    bit released;
    line_addr_t la;
    line_data_t data;
    longint unsigned due;
  } fill_slot_t;

  line_data_t memory [line_addr_t];
  fill_slot_t fills [64];
  bit fill_sending;
  int fill_beat;
  int fill_current;
  bit stale_fill_wanted;
  int stale_fills_more;
  bit [5:0] stale_fill_id;
  int stale_fills_accepted;
  bit fill_duplicates;
  int misses_seen;
  int fills_done;

  int evict_word;
  line_addr_t evict_la;
  bit evict_err;
  line_data_t evict_data;
  int evictions_seen;

  // AXI4-Lite master
  localparam int AXI_OK = 0;
  localparam int AXI_ABANDONED = 1;
  localparam int AXI_FAILED = 2;
  bit axi_busy;
  longint unsigned axi_accept_cycle;

  // Address pools
  sector_addr_t group [$];
  sector_addr_t pool_sectors [$];
  line_addr_t pool_lines [$];

  // Reporting

  line_addr_t trace_line;
  bit tracing;
  bit trace_all;

  function automatic void trace(line_addr_t la, string message);
    if (tracing && (la == trace_line || trace_all))
      $display("BENCH trace cycle %0d line %h: %s", cycle, la, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 25) begin
      $display("BENCH too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    report_lost_cycles();
    $display("BENCH SUMMARY test=%s seed=%0d cycles=%0d requests=%0d reads=%0d misses=%0d fills=%0d evictions=%0d",
             test_name, seed, cycle, requests_accepted, reads_completed, misses_seen, fills_done, evictions_seen);
    if (exact || model.replayed + model.sector_victims > 0)
      $display("BENCH model cases: %s", model.summary());
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else
      $fatal(1, "BENCH FAIL: %0d errors", errors);
  endfunction

  // Lost cycles at the scheduler, where the runner has bound the checker into the RTL
  bit lost_cycles_required;
  bit lost_cycles_reported;

  function automatic void report_lost_cycles();
    if (lost_cycles_reported)
      return;
    lost_cycles_reported = 1;
    if (llc_lost_cycle_pkg::attached) begin
      $display("BENCH lost cycles: longest run %0d (bank %0d), %0d runs, bound %0d", llc_lost_cycle_pkg::longest,
               llc_lost_cycle_pkg::longest_bank, llc_lost_cycle_pkg::runs, llc_lost_cycle_pkg::bound);
      $display("FIGURE lost_cycles_longest %0d", llc_lost_cycle_pkg::longest);
    end
    else if (lost_cycles_required)
      fail("lost cycles: +lost_cycles is given, but no checker is bound into the scheduler");
    else
      $display("BENCH lost cycles: not checked, no checker is bound into the scheduler");
  endfunction

  always @(posedge clk)
    while (llc_lost_cycle_pkg::faults.size() > 0)
      fail(llc_lost_cycle_pkg::faults.pop_front());

  function automatic void check_model();
    while (model.faults.size() > 0)
      fail($sformatf("model: %s", model.faults.pop_front()));
  endfunction

  // Bench self-test: +corrupt=NAME spoils one observed output or one bench input, and the run must then fail

  string corrupt;
  bit corrupt_spent;

  function automatic bit corrupting(string name);
    return judging && corrupt == name;
  endfunction

  function automatic bit corrupt_once(string name);
    if (!corrupting(name) || corrupt_spent)
      return 0;
    corrupt_spent = 1;
    $display("BENCH cycle %0d: self-test corrupts %s", cycle, name);
    return 1;
  endfunction

  // Line contents

  function automatic line_data_t initial_line(line_addr_t la);
    line_data_t value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = {la, 22'(k)} ^ (64'h9e37_79b9_7f4a_7c15 * 64'(k + 1));
    return value;
  endfunction

  function automatic line_data_t memory_value(line_addr_t la);
    if (memory.exists(la))
      return memory[la];
    return initial_line(la);
  endfunction

  function automatic line_data_t arch_value(line_addr_t la);
    if (arch.exists(la))
      return arch[la];
    return initial_line(la);
  endfunction

  function automatic line_enable_t random_enables();
    line_enable_t be;
    case (rng.below(6))
      0: be = rng.next();
      1: be = 64'hff << (8 * rng.below(8));
      2: be = 64'h1 << rng.below(64);
      3: be = '0;
      4: be = ~(64'hff << (8 * rng.below(8)));
      default: be = rng.next() & rng.next();
    endcase
    if (be == '1)
      be[rng.below(64)] = 0;
    if (rng.chance(8))
      be = '1;
    return be;
  endfunction

  function automatic request_t make_request(bit [1:0] op, line_addr_t la);
    request_t r;
    r.op = op;
    r.la = la;
    r.id = next_id;
    next_id++;
    r.data = rng.line();
    r.be = op == OP_WRITE ? random_enables() : line_enable_t'(rng.next());
    return r;
  endfunction

  function automatic string describe(request_t r);
    string names [4] = '{"read", "write", "prefetch", "full-line write"};
    return $sformatf("%s of line %h (id %h)", names[r.op], r.la, r.id);
  endfunction

  // Run the clock

  initial begin
    clk = 0;
    wait (clock_started);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Divide the clock for the master, whose 400 MHz clock is div_clock, and raise div_phase in the clk cycle before
  // each of its rising edges
  always @(posedge clk) begin
    div_clock <= ~div_clock;
    div_phase <= div_clock;
    div_phase_late <= div_phase;
    cycle <= cycle + 1;
  end

  assign div_phase_pin = corrupt == "axi_phase" ? div_phase_late : div_phase;

  always @(posedge clk)
    if (cycle >= (corrupt == "watchdog" ? 2000 : watchdog_cycles)) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles (%0d requests waiting, mesh_req_ready %b, %0d %s)",
                     corrupt == "watchdog" ? 2000 : watchdog_cycles, request_queue.size(), mesh_req_ready,
                     reads_pending.size(), $sformatf("reads and %0d fills outstanding", fills_outstanding())));
      finish_bench();
    end

  // Drive requests

  always @(posedge clk) begin
    bit accepted;
    accepted = rst_n && mesh_req_valid === 1'b1 && mesh_req_ready === 1'b1;
    if (accepted) begin
      accept_request(request_queue.pop_front());
      pause_left = pause_after_next;
      pause_after_next = 0;
    end
    if (mesh_req_valid !== 1'b1 || accepted) begin
      if (pause_left > 0) begin
        pause_left--;
        mesh_req_valid <= 0;
      end
      else if (request_queue.size() > 0 && !rng_source.chance(request_gap) && !corrupting("request_silent")) begin
        request_t r;
        r = request_queue[0];
        mesh_req_valid <= 1;
        mesh_req_data <= {34'(rng_source.next()), r.op, r.id[17:12], r.id[11:0], r.la};
      end
      else begin
        mesh_req_valid <= 0;
        mesh_req_data <= 96'({rng_source.next(), rng_source.next()});
      end
    end
  end

  longint unsigned first_accept_cycle;
  longint unsigned last_accept_cycle;
  longint unsigned accept_spacing;

  function automatic bit read_waiting(line_addr_t la);
    foreach (reads_pending[id])
      if (reads_pending[id].la == la)
        return 1;
    return 0;
  endfunction

  function automatic void accept_request(request_t r);
    requests_accepted++;
    lookups_since_reset++;
    if (lookups_since_reset == 1)
      first_accept_cycle = cycle;
    accept_spacing = cycle - last_accept_cycle;
    last_accept_cycle = cycle;
    if (!ready_allowed && judging)
      fail($sformatf("%s accepted before CTRL.ENABLE and STATUS.INIT_DONE were set", describe(r)));
    if (r.op == OP_READ) begin
      read_record_t record;
      record.la = r.la;
      record.data = arch_value(r.la);
      record.seq = read_seq;
      record.accepted = cycle;
      read_seq++;
      if (read_waiting(r.la) && corrupt_once("read_order"))
        record.seq = 0;
      if (reads_pending.exists(r.id))
        fail($sformatf("bench reused read ID %h", r.id));
      reads_pending[r.id] = record;
    end
    trace(r.la, $sformatf("accepted %s, enables %h, data %h", describe(r), r.be, r.data));
    if (r.op == OP_WRITE || r.op == OP_FULL) begin
      arch[r.la] = r.op == OP_FULL ? r.data : merge_line(arch_value(r.la), r.data, r.be);
      wdat_queue_data.push_back(r.data[255:0]);
      wdat_queue_be.push_back(r.be[31:0]);
      wdat_queue_data.push_back(r.data[511:256]);
      wdat_queue_be.push_back(r.be[63:32]);
      wdat_owed += corrupt_once("wdat_owed") ? 0 : 2;
    end
    if (exact) begin
      model.request(r);
      check_model();
    end
  endfunction

  // Drive write data

  always @(posedge clk) begin
    bit accepted;
    if (judging && rst_n && mesh_wdat_ready === 1'b1 && wdat_owed == 0)
      fail("mesh_wdat_ready high while no accepted write lacks data");
    accepted = rst_n && mesh_wdat_valid === 1'b1 && mesh_wdat_ready === 1'b1;
    if (accepted) begin
      void'(wdat_queue_data.pop_front());
      void'(wdat_queue_be.pop_front());
      wdat_owed--;
    end
    if (!rst_n)
      mesh_wdat_valid <= 0;
    else if (mesh_wdat_valid !== 1'b1 || accepted) begin
      if (wdat_queue_data.size() > 0 && !rng_source.chance(wdat_gap)) begin
        mesh_wdat_valid <= 1;
        mesh_wdat_data <= wdat_queue_data[0];
        mesh_wdat_be <= wdat_queue_be[0];
      end
      else
        mesh_wdat_valid <= 0;
    end
  end

  // Take read data

  always @(posedge clk) begin
    if (rst_n && mesh_rdat_valid === 1'b1 && mesh_rdat_ready === 1'b1)
      take_read_beat();
    if (stall_left_rdat > 0)
      stall_left_rdat--;
    else if (random_stalls && rng_sink.chance(1))
      stall_left_rdat = int'(rng_sink.range(20, 200));
    mesh_rdat_ready <= !rdat_stall && stall_left_rdat == 0 && rng_sink.chance(rdat_ready_rate);
  end

  function automatic void take_read_beat();
    logic [17:0] id;
    logic [255:0] data;
    logic last;
    logic err;
    int beat;
    read_record_t record;
    read_t expected;
    int position;
    id = mesh_rdat_id;
    data = mesh_rdat_data;
    last = mesh_rdat_last;
    err = mesh_rdat_err;
    if (corrupt_once("read_data"))
      data[0] = ~data[0];
    if (corrupt_once("read_err"))
      err = ~err;
    if (corrupt_once("read_last"))
      last = ~last;
    if (rdat_beat == 0 && corrupt_once("read_id"))
      id[0] = ~id[0];
    beat = rdat_beat;
    beats_received++;
    if ($isunknown({id, last, err, data})) begin
      fail("read data beat with unknown bits");
      return;
    end
    if (beat == 1 && id != rdat_id) begin
      fail($sformatf("read data ID %h where beat 1 of ID %h was due", id, rdat_id));
      return;
    end
    if (!reads_pending.exists(id)) begin
      fail($sformatf("read data with ID %h, which no outstanding read has", id));
      return;
    end
    record = reads_pending[id];
    trace(record.la, $sformatf("read %h beat %0d, data %h", id, beat, data));
    if (last !== (beat == 1))
      fail($sformatf("mesh_rdat_last %b on beat %0d of read %h", last, beat, id));
    if (beat == 0) begin
      last_latency = int'(cycle - record.accepted);
      if (last_read_seq.exists(record.la) && record.seq < last_read_seq[record.la])
        fail($sformatf("read %h of line %h returned after a later read of that line", id, record.la));
      last_read_seq[record.la] = record.seq;
    end
    if (exact) begin
      position = -1;
      foreach (model.expected_reads[i])
        if (model.expected_reads[i].id == id && position < 0)
          position = i;
      if (position < 0)
        fail($sformatf("read data for ID %h (line %h) before the model completes that read", id, record.la));
      else begin
        expected = model.expected_reads[position];
        if (data !== expected.data[256*beat +: 256])
          fail($sformatf("read %h of line %h beat %0d: data %h, model %h", id, record.la, beat,
                         data, expected.data[256*beat +: 256]));
        if (err !== expected.err[beat])
          fail($sformatf("read %h of line %h beat %0d: err %b, model %b", id, record.la, beat,
                         err, expected.err[beat]));
        if (beat == 1)
          model.expected_reads.delete(position);
      end
    end
    if (arch_check) begin
      if (data !== record.data[256*beat +: 256])
        fail($sformatf("read %h of line %h beat %0d: data %h, expected %h", id, record.la, beat,
                       data, record.data[256*beat +: 256]));
      if (err !== 1'b0)
        fail($sformatf("read %h of line %h beat %0d flags an ECC error", id, record.la, beat));
    end
    if (beat == 0) begin
      rdat_beat = 1;
      rdat_id = id;
    end
    else begin
      rdat_beat = 0;
      reads_pending.delete(id);
      reads_completed++;
    end
  endfunction

  // Take misses and send fills

  always @(posedge clk) begin
    if (rst_n && mesh_miss_valid === 1'b1 && mesh_miss_ready === 1'b1)
      take_miss(mesh_miss_data);
    mesh_miss_ready <= !miss_stall && rng_sink.chance(miss_ready_rate);
  end

  function automatic void take_miss(logic [63:0] word);
    line_addr_t la;
    int id;
    int position;
    misses_seen++;
    if (corrupt_once("miss_address"))
      word[0] = ~word[0];
    if (corrupt_once("miss_zero"))
      word[63] = 1;
    if ($isunknown(word)) begin
      fail("miss word with unknown bits");
      return;
    end
    la = word[41:0];
    id = int'(word[47:42]);
    if (evict_word != 0 && corrupt_once("miss_in_eviction"))
      la = evict_la;
    foreach (fills[i])
      if (fills[i].busy && corrupt_once("second_miss"))
        la = fills[i].la;
    if (corrupt_once("fill_range"))
      id = fill_entries;
    if (exact && model.expected_evictions.size() > 0 && corrupt_once("miss_owed_eviction"))
      la = model.expected_evictions[0].la;
    if (word[63:48] != 0)
      fail($sformatf("miss word %h has nonzero bits 63:48", word));
    if (id >= fill_entries)
      fail($sformatf("miss for line %h has fill ID %0d, beyond the %0d fill entries", la, id, fill_entries));
    if (fills[id].busy)
      fail($sformatf("miss for line %h reuses fill ID %0d, whose fill for line %h was not accepted yet", la, id,
                     fills[id].la));
    foreach (fills[i])
      if (fills[i].busy && fills[i].la == la)
        fail($sformatf("second miss for line %h while fill ID %0d for it is outstanding", la, i));
    if (evict_word != 0 && evict_la == la)
      fail($sformatf("miss for line %h while its eviction is on the eviction channel", la));
    if (exact) begin
      foreach (model.expected_evictions[i])
        if (model.expected_evictions[i].la == la)
          fail($sformatf("miss for line %h while the model still owes its eviction", la));
      position = -1;
      foreach (model.expected_misses[i])
        if (model.expected_misses[i] == la && position < 0)
          position = i;
      if (position < 0)
        fail($sformatf("miss for line %h that the model does not expect", la));
      else
        model.expected_misses.delete(position);
    end
    trace(la, $sformatf("miss, fill ID %0d, memory %h", id, memory_value(la)));
    fills[id].busy = 1;
    fills[id].released = 0;
    fills[id].la = la;
    fills[id].data = memory_value(la);
    fills[id].due = cycle + longint'(rng_memory.range(fill_delay_min, fill_delay_max));
  endfunction

  function automatic int fills_outstanding();
    int count;
    count = 0;
    foreach (fills[i])
      count += int'(fills[i].busy);
    return count;
  endfunction

  function automatic int pick_fill();
    int candidates [$];
    foreach (fills[i])
      if (fills[i].busy && (fill_auto ? fills[i].due <= cycle : fills[i].released))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[rng_memory.below(candidates.size())];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_sending = 0;
      mesh_fill_valid <= 0;
    end
    else begin
      if (fill_sending && mesh_fill_valid === 1'b1 && mesh_fill_ready === 1'b1) begin
        if (fill_beat == 0) begin
          fill_beat = 1;
          mesh_fill_data <= fill_current >= 0 ? fills[fill_current].data[511:256] : 256'(rng_memory.line());
        end
        else begin
          fill_sending = 0;
          mesh_fill_valid <= 0;
          if (fill_current >= 0) begin
            finish_fill(fill_current);
            if (fill_duplicates) begin
              stale_fill_wanted = 1;
              stale_fill_id = 6'(fill_current);
            end
          end
          else
            stale_fills_accepted++;
        end
      end
      if (!fill_sending && !rng_memory.chance(fill_gap)) begin
        int id;
        id = pick_fill();
        if (stale_fill_wanted) begin
          stale_fill_wanted = stale_fills_more > 0;
          if (stale_fills_more > 0)
            stale_fills_more--;
          fill_sending = 1;
          fill_beat = 0;
          fill_current = -1;
          mesh_fill_valid <= 1;
          mesh_fill_id <= stale_fill_id;
          mesh_fill_data <= 256'(rng_memory.line());
        end
        else if (id >= 0) begin
          fill_sending = 1;
          fill_beat = 0;
          fill_current = id;
          mesh_fill_valid <= 1;
          mesh_fill_id <= 6'(id);
          mesh_fill_data <= fills[id].data[255:0] ^ 256'(read_waiting(fills[id].la) && corrupt_once("fill_data"));
        end
      end
    end
  end

  function automatic void finish_fill(int id);
    trace(fills[id].la, $sformatf("fill ID %0d accepted", id));
    fills[id].busy = 0;
    if (corrupt_once("fill_reuse")) begin
      fills[id].busy = 1;
      fills[id].due = '1;
    end
    fills_done++;
    if (corrupt_once("fill_line"))
      fills[id].la[41] = ~fills[id].la[41];
    if (exact) begin
      if (!model.fill(fills[id].la, fills[id].data))
        fail($sformatf("fill ID %0d for line %h finds no model entry waiting for it", id, fills[id].la));
      check_model();
    end
  endfunction

  // Take evictions, each applied to memory when its last word is accepted

  always @(posedge clk) begin
    if (rst_n && mesh_evict_valid === 1'b1 && mesh_evict_ready === 1'b1)
      take_evict_word(mesh_evict_data);
    if (stall_left_evict > 0)
      stall_left_evict--;
    else if (random_stalls && rng_sink.chance(1))
      stall_left_evict = int'(rng_sink.range(20, 300));
    mesh_evict_ready <= !evict_stall && !(evict_hold_header && evict_word != 0) && !(evict_hold_last && evict_word == 8) &&
                        stall_left_evict == 0 && rng_sink.chance(evict_ready_rate);
  end

  function automatic void take_evict_word(logic [63:0] word);
    int position;
    if (evict_word == 0 && corrupt_once("evict_header"))
      word[63] = 1;
    if (evict_word == 5 && corrupt_once("evict_data"))
      word[0] = ~word[0];
    if ($isunknown(word)) begin
      fail($sformatf("eviction word %0d with unknown bits", evict_word));
      return;
    end
    if (evict_word == 0) begin
      foreach (fills[i])
        if (fills[i].busy && corrupt_once("eviction_in_miss"))
          word[41:0] = fills[i].la;
      if (corrupt_once("evict_error"))
        word[42] = ~word[42];
      evict_la = word[41:0];
      evict_err = word[42];
      if (word[63:43] != 0)
        fail($sformatf("eviction header %h has nonzero bits 63:43", word));
      foreach (fills[i])
        if (fills[i].busy && fills[i].la == evict_la)
          fail($sformatf("eviction of line %h while its miss (fill ID %0d) is outstanding", evict_la, i));
      evict_word = 1;
      return;
    end
    evict_data[64*(evict_word-1) +: 64] = word;
    if (evict_word < 8) begin
      evict_word++;
      return;
    end
    evict_word = 0;
    evictions_seen++;
    trace(evict_la, $sformatf("eviction, error %b, data %h", evict_err, evict_data));
    if (!corrupt_once("evict_lost"))
      memory[evict_la] = evict_data;
    if (arch_check && evict_err)
      fail($sformatf("eviction of line %h flags an ECC error", evict_la));
    if (exact) begin
      position = -1;
      foreach (model.expected_evictions[i])
        if (model.expected_evictions[i].la == evict_la && position < 0)
          position = i;
      if (position < 0)
        fail($sformatf("eviction of line %h that the model does not expect", evict_la));
      else begin
        if (model.expected_evictions[position].data != evict_data)
          fail($sformatf("eviction of line %h: data %h, model %h", evict_la, evict_data,
                         model.expected_evictions[position].data));
        if (model.expected_evictions[position].err != evict_err)
          fail($sformatf("eviction of line %h: error bit %b, model %b", evict_la, evict_err,
                         model.expected_evictions[position].err));
        model.expected_evictions.delete(position);
        if (!model.evict_done(evict_la))
          fail($sformatf("eviction of line %h holds no model eviction entry", evict_la));
        check_model();
      end
    end
  endfunction

  // Check outputs held while a transfer waits

  logic rdat_wait;
  logic [275:0] rdat_held;
  logic miss_wait;
  logic [63:0] miss_held;
  logic evict_wait;
  logic [63:0] evict_held;

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (rdat_wait && (mesh_rdat_valid !== 1'b1 || {mesh_rdat_id, mesh_rdat_last, mesh_rdat_err, mesh_rdat_data} !== rdat_held))
        fail("read data withdrawn or changed while mesh_rdat_ready was low");
      if (miss_wait && (mesh_miss_valid !== 1'b1 || mesh_miss_data !== miss_held))
        fail("miss withdrawn or changed while mesh_miss_ready was low");
      if (evict_wait && (mesh_evict_valid !== 1'b1 || mesh_evict_data !== evict_held))
        fail("eviction word withdrawn or changed while mesh_evict_ready was low");
    end
    rdat_wait <= rst_n && mesh_rdat_valid === 1'b1 && mesh_rdat_ready !== 1'b1;
    rdat_held <= {mesh_rdat_id, mesh_rdat_last, mesh_rdat_err, mesh_rdat_data} ^
                 276'(rst_n && mesh_rdat_valid === 1'b1 && mesh_rdat_ready !== 1'b1 && corrupt_once("read_hold"));
    miss_wait <= rst_n && mesh_miss_valid === 1'b1 && mesh_miss_ready !== 1'b1;
    miss_held <= mesh_miss_data ^ 64'(rst_n && mesh_miss_valid === 1'b1 && mesh_miss_ready !== 1'b1 &&
                                      corrupt_once("miss_hold"));
    evict_wait <= rst_n && mesh_evict_valid === 1'b1 && mesh_evict_ready !== 1'b1;
    evict_held <= mesh_evict_data ^ 64'(rst_n && mesh_evict_valid === 1'b1 && mesh_evict_ready !== 1'b1 &&
                                        corrupt_once("evict_hold"));
  end

  // Check control outputs known once reset has acted

  always @(posedge clk)
    if (judging && $isunknown({mesh_req_ready, mesh_wdat_ready, mesh_fill_ready, mesh_rdat_valid, mesh_miss_valid,
                               mesh_evict_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                               corrupting("unknown") ? 1'bx : 1'b0}))
      fail("a valid or ready output of the slice is unknown");

  // Check ports closed in reset. Mesh outputs close on the first clk edge in reset, the AXI4-Lite readies on the
  // clk_axi edge after it, and every AXI4-Lite output on the first clk_axi edge in rst_axi_n. Each is judged one
  // edge later. The slice's clk_axi gate enable is a register, so at power-up its first edge may come a master
  // edge late.

  int core_reset_edges;
  int core_reset_master_edges;
  int axi_reset_master_edges;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges > 0 && {mesh_req_ready | corrupt_once("reset_ready"), mesh_wdat_ready, mesh_fill_ready,
                                   mesh_rdat_valid, mesh_miss_valid, mesh_evict_valid} !== 6'b0)
        fail("a mesh valid or ready output is not low while rst_n is low");
      core_reset_edges <= core_reset_edges + 1;
      if (div_phase && core_reset_edges > 0) begin
        if (core_reset_master_edges > 0 &&
            {axi_awready | corrupt_once("axi_core_reset"), axi_wready, axi_arready} !== 3'b0)
          fail("the AXI4-Lite slave takes an address or data while rst_n is low");
        core_reset_master_edges <= core_reset_master_edges + 1;
      end
    end
    else begin
      core_reset_edges <= 0;
      core_reset_master_edges <= 0;
    end
    if (!rst_axi_n && cycle >= 2) begin
      if (div_phase) begin
        if (axi_reset_master_edges > 0 &&
            {axi_awready | corrupt_once("axi_reset"), axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
          fail("an AXI4-Lite valid or ready output is not low while rst_axi_n is low");
        axi_reset_master_edges <= axi_reset_master_edges + 1;
      end
    end
    else
      axi_reset_master_edges <= 0;
  end

  // Check ports still closed after a reset ends. Each synchronizer releases on the second edge of its clock after
  // the reset input rises, so the port registers may open on the third edge at the earliest. The outputs left by the
  // last edge in reset and by the first two edges after it are judged.

  int core_release_edges = 3;
  int axi_release_master_edges = 3;

  always @(posedge clk) begin
    if (!rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 3) begin
      if ({mesh_req_ready, mesh_wdat_ready,
           mesh_fill_ready | (core_release_edges == 2 && corrupt_once("release_early")),
           mesh_rdat_valid, mesh_miss_valid, mesh_evict_valid} !== 6'b0)
        fail($sformatf("a mesh valid or ready output is not low %0d clk edges after rst_n rose", core_release_edges));
      core_release_edges <= core_release_edges + 1;
    end
    if (!rst_axi_n)
      axi_release_master_edges <= 0;
    else if (div_phase && axi_release_master_edges < 3) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("an AXI4-Lite valid or ready output is not low %0d clk_axi edges after rst_axi_n rose",
                       axi_release_master_edges));
      axi_release_master_edges <= axi_release_master_edges + 1;
    end
  end

  // Check that AXI4-Lite outputs change only after a clk edge on which the master's clock rises

  logic [40:0] axi_outputs_seen;
  bit last_edge_master;

  always @(posedge clk)
    last_edge_master <= div_phase;

  always @(negedge clk) begin
    logic [40:0] now;
    now = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata};
    if (judging && now !== axi_outputs_seen && !last_edge_master)
      fail("an AXI4-Lite output changed after a clk edge on which the master's clock does not rise");
    axi_outputs_seen <= now;
  end

  // Check AXI4-Lite responses held while the master waits

  logic bresp_wait;
  logic [1:0] bresp_held;
  logic rresp_wait;
  logic [33:0] rresp_held;

  always @(posedge clk)
    if (div_phase) begin
      if (judging && rst_axi_n) begin
        if (bresp_wait && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_held))
          fail("write response withdrawn or changed while axi_bready was low");
        if (rresp_wait && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== rresp_held))
          fail("read response withdrawn or changed while axi_rready was low");
        if (!axi_busy && (axi_bvalid === 1'b1 && axi_bready !== 1'b1 || axi_rvalid === 1'b1 && axi_rready !== 1'b1))
          fail("AXI4-Lite response with no transaction outstanding");
      end
      bresp_wait <= rst_axi_n && axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      bresp_held <= axi_bresp ^ 2'(rst_axi_n && axi_bvalid === 1'b1 && axi_bready !== 1'b1 && corrupt_once("bresp_hold"));
      rresp_wait <= rst_axi_n && axi_rvalid === 1'b1 && axi_rready !== 1'b1;
      rresp_held <= {axi_rresp, axi_rdata} ^
                    34'(rst_axi_n && axi_rvalid === 1'b1 && axi_rready !== 1'b1 && corrupt_once("rresp_hold"));
    end

  // Sequences and runs
  // They sit in a class so that the simulator compiles each task once instead of inlining it at every call.

  longint unsigned core_rise_cycle;
  bit background_stop;
  bit traffic_stop;
  class bench_sequences;

    // AXI4-Lite master, acting on the edges where its clock rises

    task master_edge();
      do
        @(posedge clk);
      while (div_phase !== 1'b1);
    endtask

    task axi_drop();
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_arvalid <= 0;
      axi_bready <= 0;
      axi_rready <= 0;
    endtask

    task axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output int result);
      int waited;
      logic [1:0] response;
      axi_busy = 1;
      master_edge();
      axi_awvalid <= !corrupting("axi_silent");
      axi_awaddr <= address;
      axi_wvalid <= !corrupting("axi_silent");
      axi_wdata <= data;
      axi_wstrb <= strobe;
      waited = 0;
      result = AXI_OK;
      forever begin
        master_edge();
        if (!rst_axi_n) begin
          axi_drop();
          axi_busy = 0;
          result = AXI_ABANDONED;
          return;
        end
        if (axi_awready === 1'b1 || axi_wready === 1'b1)
          break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AXI4-Lite write to %h not accepted", address));
          axi_drop();
          axi_busy = 0;
          result = AXI_FAILED;
          return;
        end
      end
      if (axi_awready !== (axi_wready & !corrupt_once("axi_split")))
        fail($sformatf("AXI4-Lite write to %h: address and data not accepted in the same cycle", address));
      axi_accept_cycle = cycle;
      if (address == REG_CTRL && strobe[0] && data[0] && rst_n && !corrupting("enable_late"))
        ready_allowed = 1;
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_bready <= rng_axi.chance(response_ready_rate);
      waited = 0;
      forever begin
        master_edge();
        waited++;
        if (!rst_axi_n) begin
          axi_drop();
          axi_busy = 0;
          result = AXI_ABANDONED;
          return;
        end
        if (waited == 1 && (axi_bvalid !== 1'b1 || corrupt_once("axi_late")))
          fail($sformatf("AXI4-Lite write to %h: no response in the cycle after acceptance", address));
        if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
          break;
        if (waited > 2000) begin
          fail($sformatf("AXI4-Lite write to %h: no response", address));
          axi_drop();
          axi_busy = 0;
          result = AXI_FAILED;
          return;
        end
        axi_bready <= rng_axi.chance(response_ready_rate);
      end
      response = axi_bresp;
      if (corrupt_once("axi_slverr"))
        response = 2'b10;
      if (response !== 2'b00)
        fail($sformatf("AXI4-Lite write to %h: response %b, not OKAY", address, response));
      axi_bready <= 0;
      axi_busy = 0;
    endtask

    task axi_read(bit [11:0] address, output bit [31:0] data, output int result);
      int waited;
      axi_busy = 1;
      data = '0;
      master_edge();
      axi_arvalid <= 1;
      axi_araddr <= address;
      waited = 0;
      result = AXI_OK;
      forever begin
        master_edge();
        if (!rst_axi_n) begin
          axi_drop();
          axi_busy = 0;
          result = AXI_ABANDONED;
          return;
        end
        if (axi_arready === 1'b1)
          break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AXI4-Lite read of %h not accepted", address));
          axi_drop();
          axi_busy = 0;
          result = AXI_FAILED;
          return;
        end
      end
      axi_accept_cycle = cycle;
      axi_arvalid <= 0;
      axi_rready <= rng_axi.chance(response_ready_rate);
      waited = 0;
      forever begin
        master_edge();
        waited++;
        if (!rst_axi_n) begin
          axi_drop();
          axi_busy = 0;
          result = AXI_ABANDONED;
          return;
        end
        if (waited == 1 && axi_rvalid !== 1'b1)
          fail($sformatf("AXI4-Lite read of %h: no response in the cycle after acceptance", address));
        if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
          break;
        if (waited > 2000) begin
          fail($sformatf("AXI4-Lite read of %h: no response", address));
          axi_drop();
          axi_busy = 0;
          result = AXI_FAILED;
          return;
        end
        axi_rready <= rng_axi.chance(response_ready_rate);
      end
      if (axi_rresp !== 2'b00)
        fail($sformatf("AXI4-Lite read of %h: response %b, not OKAY", address, axi_rresp));
      if ($isunknown(axi_rdata))
        fail($sformatf("AXI4-Lite read of %h returns unknown bits", address));
      data = axi_rdata;
      if (address != REG_CONFIG && address != REG_STATUS && corrupt_once("axi_data"))
        data[0] = ~data[0];
      if (address == REG_STATUS && corrupting("init_done"))
        data[0] = 0;
      if (address == REG_CONFIG && corrupt_once("config"))
        data[7:0] = 0;
      axi_rready <= 0;
      axi_busy = 0;
    endtask

    // Register access, mirrored into the model

    task reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
      int result;
      axi_write(address, data, strobe, result);
      if (result == AXI_OK)
        model.register_write(address, data, strobe);
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      int result;
      axi_read(address, data, result);
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    task check_counters(string what);
      reg_expect(REG_HIT_COUNT, model.hit_count + 32'(corrupt_once("counters")), {what, ", HIT_COUNT"});
      reg_expect(REG_MISS_COUNT, model.miss_count, {what, ", MISS_COUNT"});
      reg_expect(REG_EVICT_COUNT, model.evict_count, {what, ", EVICT_COUNT"});
      reg_expect(REG_CE_COUNT, model.ce_count, {what, ", CE_COUNT"});
      reg_expect(REG_UE_COUNT, model.ue_count, {what, ", UE_COUNT"});
      reg_expect(REG_ERR_ADDR_LO, model.register_read(REG_ERR_ADDR_LO), {what, ", ERR_ADDR_LO"});
      reg_expect(REG_ERR_ADDR_HI, model.register_read(REG_ERR_ADDR_HI), {what, ", ERR_ADDR_HI"});
    endtask

    // Reset control, with every edge of a reset in mid-cycle

    function void core_reset_bench();
      request_t head [$];
      trace(trace_line, $sformatf("core reset, memory %h", memory_value(trace_line)));
      reads_pending.delete();
      last_read_seq.delete();
      wdat_queue_data.delete();
      wdat_queue_be.delete();
      wdat_owed = 0;
      rdat_beat = 0;
      if (!(evict_word != 0 && corrupt_once("evict_resume")))
        evict_word = 0;
      foreach (fills[i])
        fills[i].busy = 0;
      arch = memory;
      model.reset();
      ready_allowed = 0;
      lookups_since_reset = 0;
      if (mesh_req_valid === 1'b1)
        head.push_back(request_queue[0]);
      request_queue = head;
    endfunction

    task apply_reset(bit core, bit axi, int length);
      @(negedge clk);
      if (core) begin
        rst_n = 0;
        core_reset_bench();
      end
      if (axi) begin
        rst_axi_n = 0;
        axi_drop();
      end
      repeat (length)
        @(negedge clk);
      rst_n = 1;
      rst_axi_n = 1;
      core_rise_cycle = cycle;
    endtask

    task power_up(int length);
      $display("BENCH cycle %0d: power-up reset for %0d cycles", cycle, length);
      core_reset_bench();
      #(real'(length) * period_ns);
      rst_n = 1;
      rst_axi_n = 1;
      repeat (3)
        @(posedge clk);
      judging = 1;
    endtask

    task wait_init_done();
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
        if (polls > 400) begin
          fail("STATUS.INIT_DONE never set");
          return;
        end
      end while (!status[0]);
      model.init_done = 1;
    endtask

    // Write the keys, wait for the walk and enable
    task configure(bit [39:0] key0, bit [39:0] key1, bit [39:0] key2);
      bit [31:0] config_word;
      reg_read(REG_CONFIG, config_word);
      fill_entries = int'(config_word[7:0]);
      if (fill_entries < 1 || fill_entries > MAX_FILL_ENTRIES) begin
        fail($sformatf("CONFIG reads %h: PST_ENTRIES out of the range of a fill ID", config_word));
        fill_entries = 16;
      end
      model.fill_entries = fill_entries;
      reg_write(REG_KEY0_LO, key0[31:0]);
      reg_write(REG_KEY0_HI, {24'b0, key0[39:32]});
      reg_write(REG_KEY1_LO, key1[31:0]);
      reg_write(REG_KEY1_HI, {24'b0, key1[39:32]});
      reg_write(REG_KEY2_LO, key2[31:0]);
      reg_write(REG_KEY2_HI, {24'b0, key2[39:32]});
      wait_init_done();
      enable_slice();
      $display("BENCH cycle %0d: slice enabled, PST_ENTRIES %0d, keys %h %h %h", cycle, fill_entries, key0, key1, key2);
    endtask

    task enable_slice();
      reg_write(REG_CTRL, 32'h1);
    endtask

    task configure_random();
      bit [39:0] keys [3];
      foreach (keys[i])
        keys[i] = 40'(rng.next());
      configure(keys[0], keys[1], keys[2]);
    endtask

    // Traffic helpers

    task wait_cycles(int count);
      repeat (count)
        @(posedge clk);
    endtask

    task issue(request_t r);
      int target;
      int waited;
      target = requests_accepted + request_queue.size() + 1;
      request_queue.push_back(r);
      waited = 0;
      while (requests_accepted < target) begin
        @(posedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s not accepted", describe(r)));
          return;
        end
      end
    endtask

    function bit port_activity();
      return mesh_req_valid === 1'b1 && mesh_req_ready === 1'b1 ||
             mesh_wdat_valid === 1'b1 ||
             mesh_fill_valid === 1'b1 ||
             mesh_rdat_valid === 1'b1 && !rdat_stall ||
             mesh_miss_valid === 1'b1 && !miss_stall ||
             mesh_evict_valid === 1'b1 && !evict_stall;
    endfunction

    function bit bench_busy();
      if (wdat_queue_data.size() > 0 || fill_sending || rdat_beat != 0)
        return 1;
      if (fill_auto && fills_outstanding() > 0)
        return 1;
      if (evict_word != 0 && !evict_stall)
        return 1;
      if (exact)
        return model.expected_misses.size() > 0 ||
               model.expected_reads.size() > 0 && !rdat_stall && !evict_stall ||
               model.expected_evictions.size() > 0 && !evict_stall;
      return reads_pending.size() > 0 && !rdat_stall || request_queue.size() > 0;
    endfunction

    function string owed_outputs();
      string text;
      text = $sformatf("%0d reads, %0d misses, %0d evictions owed by the model; %0d fills and %0d requests waiting",
                       model.expected_reads.size(), model.expected_misses.size(), model.expected_evictions.size(),
                       fills_outstanding(), request_queue.size());
      if (model.expected_reads.size() > 0)
        text = {text, $sformatf("; first read %h of line %h", model.expected_reads[0].id, model.expected_reads[0].la)};
      if (model.expected_misses.size() > 0)
        text = {text, $sformatf("; first miss for line %h", model.expected_misses[0])};
      if (model.expected_evictions.size() > 0)
        text = {text, $sformatf("; first eviction of line %h", model.expected_evictions[0].la)};
      return text;
    endfunction

    // Wait until every owed output is out and the ports have been quiet for a while
    task settle(string what = "", int quiet = 24, int limit = 4000);
      int waited;
      int calm;
      if (exact && corrupt_once("settle"))
        model.expected_misses.push_back('1);
      waited = 0;
      calm = 0;
      while (calm < quiet) begin
        @(posedge clk);
        waited++;
        if (bench_busy() || port_activity())
          calm = 0;
        else
          calm++;
        if (waited > limit) begin
          fail($sformatf("%s: slice did not settle: %s", what, owed_outputs()));
          return;
        end
      end
    endtask

    // STATUS must come to the model's occupancy once the slice is idle
    task check_status(string what);
      bit [31:0] status;
      bit [31:0] expected;
      expected = model.register_read(REG_STATUS) + (corrupt_once("status") ? 32'h100 : 32'h0);
      for (int attempt = 0; attempt < 40; attempt++) begin
        reg_read(REG_STATUS, status);
        if (status === expected)
          return;
      end
      fail($sformatf("%s: STATUS reads %h, model %h (fill %0d, eviction %0d, hold-off %0d entries)", what, status,
                     expected, model.fill_in_use(), model.evict_in_use(), model.hold_queue.size()));
    endtask

    // Bank operations leave the tag in lookup order, so held evictions may hold back later hits and lookups. The
    // occupancy is compared once the held channels are released.
    task settle_exact(string what);
      settle(what);
      if (!evict_stall && !rdat_stall)
        check_status(what);
    endtask

    task drain(string what);
      int waited;
      waited = 0;
      while (request_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: %0d requests never accepted", what, request_queue.size()));
          return;
        end
      end
      settle(what, 64, 20000);
    endtask

    // Sector addresses that share tag sets

    // Differences d that leave the way-0..2 indices unchanged (and, if asked, the data set) form a linear space
    function void collision_basis(bit [2:0] ways, bit same_data_set, ref sector_addr_t basis [$]);
      bit [26:0] image [40];
      sector_addr_t combination [40];
      int row;
      for (int i = 0; i < 40; i++) begin
        sector_addr_t unit;
        unit = sector_addr_t'(1) << i;
        image[i] = '0;
        for (int w = 0; w < 3; w++)
          if (ways[w])
            image[i][7*w +: 7] = fold_xor(rotate_left(unit, rotation(w)));
        if (same_data_set)
          image[i][26:21] = unit[5:0];
        combination[i] = unit;
      end
      row = 0;
      for (int b = 0; b < 27; b++) begin
        int pivot;
        pivot = -1;
        for (int i = row; i < 40 && pivot < 0; i++)
          if (image[i][b])
            pivot = i;
        if (pivot < 0)
          continue;
        begin
          bit [26:0] image_swap;
          sector_addr_t combination_swap;
          image_swap = image[pivot];
          image[pivot] = image[row];
          image[row] = image_swap;
          combination_swap = combination[pivot];
          combination[pivot] = combination[row];
          combination[row] = combination_swap;
        end
        for (int i = 0; i < 40; i++)
          if (i != row && image[i][b]) begin
            image[i] = image[i] ^ image[row];
            combination[i] = combination[i] ^ combination[row];
          end
        row++;
      end
      basis.delete();
      for (int i = row; i < 40; i++)
        basis.push_back(combination[i]);
    endfunction

    function sector_addr_t colliding_sector(sector_addr_t base, bit same_residue, ref sector_addr_t basis [$],
                                                      ref sector_addr_t taken [$]);
      for (int attempt = 0; attempt < 100000; attempt++) begin
        sector_addr_t difference;
        sector_addr_t candidate;
        bit fresh;
        difference = '0;
        foreach (basis[i])
          if (rng.chance(50))
            difference = difference ^ basis[i];
        candidate = base ^ difference;
        fresh = difference != 0;
        foreach (taken[i])
          if (taken[i] == candidate)
            fresh = 0;
        if (fresh && (!same_residue || fold_residue(candidate) == fold_residue(base)))
          return candidate;
      end
      fail("no colliding sector found");
      return base;
    endfunction

    // Build a group of sectors with the same four tag sets and data sets, then add way-3 residues and way-0 neighbours
    task build_pool(int group_size, int residue_count, int neighbour_count);
      sector_addr_t basis [$];
      sector_addr_t base;
      group.delete();
      pool_sectors.delete();
      pool_lines.delete();
      base = {2'b0, 38'(rng.next())};
      group.push_back(base);
      collision_basis(3'b111, 1, basis);
      for (int i = 1; i < group_size; i++)
        group.push_back(colliding_sector(base, 1, basis, group));
      foreach (group[i])
        pool_sectors.push_back(group[i]);
      for (int k = 1; k <= residue_count; k++)
        pool_sectors.push_back(base + 40'(127 * k));
      collision_basis(3'b001, 0, basis);
      for (int i = 0; i < neighbour_count; i++)
        pool_sectors.push_back(colliding_sector(base, 0, basis, pool_sectors));
      foreach (pool_sectors[i])
        for (int l = 0; l < 4; l++)
          pool_lines.push_back({pool_sectors[i], 2'(l)});
      $display("BENCH cycle %0d: pool of %0d sectors, collision group %0d, way-3 set %0d", cycle, pool_sectors.size(),
               group.size(), fold_residue(base));
    endtask

    function line_addr_t pool_line();
      return pool_lines[rng.below(pool_lines.size())];
    endfunction

    function bit [1:0] random_op();
      int pick;
      pick = int'(rng.below(100));
      if (pick < 45)
        return OP_READ;
      if (pick < 75)
        return OP_WRITE;
      if (pick < 87)
        return OP_FULL;
      return OP_PREFETCH;
    endfunction

    // Write-data pool slots that the model's waiting writes hold
    function int writes_waiting();
      int count;
      count = 0;
      for (int i = 0; i < model.fill_entries; i++)
        if (model.fill_used[i] && model.fill_request[i].op == OP_WRITE)
          count++;
      foreach (model.hold_queue[i])
        if (model.hold_queue[i].op == OP_WRITE || model.hold_queue[i].op == OP_FULL)
          count++;
      return count;
    endfunction

    function request_t exact_request(line_addr_t la, bit [1:0] op);
      return make_request(op, la);
    endfunction

    function void set_backpressure(int level);
      request_gap = level;
      wdat_gap = level / 2;
      fill_gap = level;
      rdat_ready_rate = 100 - level;
      miss_ready_rate = 100 - level;
      evict_ready_rate = 100 - level;
      response_ready_rate = 100 - level;
    endfunction

    // Runs

    task release_fills(string what);
      while (fills_outstanding() > 0) begin
        int candidates [$];
        int pick;
        int waited;
        foreach (fills[i])
          if (fills[i].busy)
            candidates.push_back(i);
        pick = candidates[rng.below(candidates.size())];
        fills[pick].released = 1;
        waited = 0;
        while (fills[pick].busy && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (fills[pick].busy) begin
          fail($sformatf("%s: fill ID %0d for line %h not accepted", what, pick, fills[pick].la));
          return;
        end
        settle_exact({what, ", fill placed"});
      end
    endtask

    task release_fill(int id);
      int waited;
      fills[id].released = 1;
      waited = 0;
      while (fills[id].busy && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (fills[id].busy)
        fail($sformatf("fill ID %0d for line %h not accepted", id, fills[id].la));
      settle_exact($sformatf("fill ID %0d placed", id));
    endtask

    // Requests back to back with fills held, looked up, then the fills released one at a time
    task exact_burst(request_t list [$], string what);
      fill_auto = 0;
      foreach (list[i])
        request_queue.push_back(list[i]);
      while (request_queue.size() > 0)
        @(posedge clk);
      settle_exact({what, ", looked up"});
      evict_stall = 0;
      settle_exact({what, ", evictions out"});
      release_fills(what);
      fill_auto = 1;
      settle_exact(what);
    endtask

    task drain_exact(string what);
      int waited;
      waited = 0;
      while (request_queue.size() > 0 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      settle(what, 24, 20000);
      fill_auto = 1;
      evict_stall = 0;
      rdat_stall = 0;
      settle(what, 32, 20000);
      check_status(what);
    endtask

    task read_line(line_addr_t la);
      issue(exact_request(la, OP_READ));
      settle_exact($sformatf("read of line %h", la));
    endtask

    task write_line(line_addr_t la, line_enable_t be);
      request_t r;
      r = exact_request(la, OP_WRITE);
      r.be = be;
      issue(r);
      settle_exact($sformatf("write of line %h", la));
    endtask

    function sector_addr_t absent_group_sector(sector_addr_t other);
      foreach (group[i]) begin
        int set;
        if (group[i] != other && model.find_sector(group[i], set) < 0)
          return group[i];
      end
      return group[0];
    endfunction

    // Read absent members of the collision group until sa has been replaced
    task evict_sector(sector_addr_t sa);
      int set;
      for (int i = 0; i < 40 && model.find_sector(sa, set) >= 0; i++)
        read_line({absent_group_sector(sa), 2'(rng.below(4))});
      if (model.find_sector(sa, set) >= 0)
        fail($sformatf("sector %h could not be replaced", sa));
    endtask

    function bit apart(sector_addr_t a, sector_addr_t b);
      if (a[5:0] == b[5:0])
        return 0;
      for (int w = 0; w < WAYS; w++)
        if (model.set_index(a, w) == model.set_index(b, w))
          return 0;
      return 1;
    endfunction

    function sector_addr_t random_sector();
      return {2'b0, 38'(rng.next())};
    endfunction

    // Sustained read hits, first-beat latency, and throughput with a miss, a held-off request and a dirty eviction open
    task run_workload();
      sector_addr_t hit_sectors [$];
      sector_addr_t base;
      line_addr_t hit_lines [$];
      sector_addr_t miss_sector;
      int victim;
      int victim_set;
      int stream_base;
      longint unsigned first_cycle;
      int beats_before;
      longint unsigned window_start;
      real gbps;
      watchdog_cycles = 12000;
      exact = 1;
      arch_check = 1;
      set_backpressure(0);
      fill_delay_min = 4;
      fill_delay_max = 20;
      power_up(16);
      configure_random();

      $display("BENCH cycle %0d: making four dirty sectors in one collision group", cycle);
      build_pool(5, 0, 0);
      for (int g = 0; g < 4; g++) begin
        read_line({group[g], 2'b0});
        write_line({group[g], 2'b0}, random_enables());
      end
      victim = model.predict_victim(group[4], victim_set);
      if (victim < 0 || !model.tag_valid[victim][victim_set] || model.line_dirty[victim][victim_set] == 0)
        fail("the collision group's victim has no dirty line");

      // Keep the hit set clear of the group's tag sets and data sets, so neither displaces the other
      $display("BENCH cycle %0d: filling the hit set", cycle);
      for (int attempt = 0; attempt < 10000; attempt++) begin
        base = random_sector();
        if (apart(base, group[0]) && apart(base + 40'd64, group[0]) && apart(base + 40'd128, group[0]) &&
            apart(base + 40'd192, group[0]))
          break;
      end
      for (int k = 0; k < 4; k++)
        hit_sectors.push_back(base + 40'(64 * k));
      foreach (hit_sectors[i])
        for (int l = 0; l < 4; l++)
          hit_lines.push_back({hit_sectors[i], 2'(l)});
      foreach (hit_lines[i])
        read_line(hit_lines[i]);
      foreach (hit_lines[i])
        if (!model.line_present(hit_lines[i]))
          fail($sformatf("hit-set line %h is not present after its fill", hit_lines[i]));

      $display("BENCH cycle %0d: idle read hit", cycle);
      read_line(hit_lines[rng.below(hit_lines.size())]);
      if (corrupt_once("latency"))
        last_latency += 2;
      $display("FIGURE hit_latency_cycles %0d", last_latency);
      if (last_latency > 10)
        fail($sformatf("first beat of an idle read hit in cycle %0d, beyond the limit of 10", last_latency));

      // Prefetch hits return nothing, so the read-data port does not pace them
      $display("BENCH cycle %0d: prefetch hits back to back", cycle);
      stream_base = requests_accepted;
      if (corrupting("hit_pace"))
        request_gap = 30;
      for (int i = 0; i < 48; i++)
        request_queue.push_back(exact_request(hit_lines[i % hit_lines.size()], OP_PREFETCH));
      while (requests_accepted == stream_base)
        @(posedge clk);
      first_cycle = cycle;
      while (request_queue.size() > 0 && cycle < first_cycle + 200)
        @(posedge clk);
      $display("BENCH cycle %0d: 48 prefetch hits accepted in %0d cycles", cycle, cycle - first_cycle + 1);
      if (cycle - first_cycle + 1 > 48)
        fail($sformatf("48 prefetch hits took %0d cycles to be accepted, not one a cycle", cycle - first_cycle + 1));
      settle_exact("prefetch hits");

      $display("BENCH cycle %0d: sustained read hits", cycle);
      for (int attempt = 0; attempt < 10000; attempt++) begin
        miss_sector = random_sector();
        if (model.predict_victim(miss_sector, victim_set) == 0 && !model.tag_valid[0][victim_set] &&
            apart(miss_sector, group[0]) && apart(miss_sector, base))
          break;
      end
      $display("BENCH cycle %0d: into the stream go a partial write miss to %h, a read held behind it and a read of %h that evicts a dirty line",
               cycle, {miss_sector, 2'd0}, {group[4], 2'd0});
      fill_auto = 0;
      evict_stall = 1;
      stream_base = requests_accepted;
      for (int i = 0; i < 700; i++) begin
        if (i == 60)
          request_queue.push_back(exact_request({miss_sector, 2'd0}, OP_WRITE));
        if (i == 61)
          request_queue.push_back(exact_request({miss_sector, 2'd1}, OP_READ));
        if (i == 62)
          request_queue.push_back(exact_request({group[4], 2'd0}, OP_READ));
        request_queue.push_back(exact_request(hit_lines[i % hit_lines.size()], OP_READ));
      end
      while (requests_accepted < stream_base + 100)
        @(posedge clk);
      if (model.fill_in_use() != 2 || model.hold_queue.size() != 1 || model.evict_in_use() != 1)
        fail($sformatf("window opened with %0d fill, %0d hold-off and %0d eviction entries, not 2, 1 and 1",
                       model.fill_in_use(), model.hold_queue.size(), model.evict_in_use()));
      beats_before = beats_received;
      window_start = cycle;
      $display("FIGURE hit_window_start_ns %0d", longint'(real'(cycle) * period_ns));
      wait_cycles(512);
      $display("FIGURE hit_window_end_ns %0d", longint'(real'(cycle) * period_ns));
      if (corrupt_once("throughput"))
        beats_before++;
      gbps = real'(beats_received - beats_before) * 32.0 / (real'(cycle - window_start) * period_ns);
      $display("FIGURE hit_gbps %0.2f", gbps);
      if (beats_received - beats_before < int'(cycle - window_start))
        fail($sformatf("%0d read beats in a window of %0d cycles: hits do not return a line every two cycles",
                       beats_received - beats_before, cycle - window_start));

      $display("BENCH cycle %0d: releasing the fills and the eviction", cycle);
      drain_exact("end of the hit stream");
      check_counters("end of workload");
    endtask

    // Random traffic over a colliding pool, data checked against the architectural state
    task random_traffic(int count);
      for (int i = 0; i < count; i++) begin
        int pattern;
        line_addr_t la;
        pattern = int'(rng.below(100));
        la = pool_line();
        if (pattern < 70)
          request_queue.push_back(make_request(random_op(), la));
        else if (pattern < 80) begin
          for (int l = 0; l < 4; l++)
            if (rng.chance(70))
              request_queue.push_back(make_request(rng.chance(80) ? OP_WRITE : OP_FULL, {la[41:2], 2'(l)}));
        end
        else if (pattern < 90) begin
          request_queue.push_back(make_request(random_op(), {group[rng.below(group.size())], 2'(rng.below(4))}));
          request_queue.push_back(make_request(OP_WRITE, {group[rng.below(group.size())], 2'(rng.below(4))}));
          request_queue.push_back(make_request(OP_READ, {group[rng.below(group.size())], 2'(rng.below(4))}));
        end
        else begin
          request_queue.push_back(make_request(OP_WRITE, la));
          request_queue.push_back(make_request(OP_READ, la));
          request_queue.push_back(make_request(OP_WRITE, la));
          request_queue.push_back(make_request(OP_READ, la));
        end
        while (request_queue.size() > 6)
          @(posedge clk);
      end
    endtask

    // Hold the eviction channel after the header of a dirty victim's eviction, then reset the core for the minimum time
    task reset_in_eviction();
      int set;
      bit started;
      foreach (group[g])
        if (model.find_sector(group[g], set) >= 0)
          write_line({group[g], 2'd0}, random_enables());
      evict_hold_header = 1;
      started = 0;
      for (int i = 0; i < 20 && !started; i++) begin
        issue(exact_request({absent_group_sector(0), 2'd0}, OP_READ));
        for (int waited = 0; waited < 200 && !started; waited++) begin
          @(posedge clk);
          started = evict_word != 0;
        end
        if (!started)
          settle_exact("chase for a dirty victim");
      end
      if (!started) begin
        evict_hold_header = 0;
        fail("no dirty victim found for the core reset inside an eviction");
        return;
      end
      wait_cycles(3);
      $display("BENCH cycle %0d: core reset for 8 cycles after word %0d of the eviction of line %h, new keys", cycle,
               evict_word, evict_la);
      apply_reset(1, 0, 8);
      evict_hold_header = 0;
    endtask

    // The first eviction word after the reset must be checked as a header, not as a data word of the abandoned one
    task new_eviction_after_reset();
      int evictions_before;
      evictions_before = evictions_seen;
      write_line({group[0], 2'd0}, random_enables());
      evict_sector(group[0]);
      $display("BENCH cycle %0d: %0d evictions after the core reset inside an eviction", cycle, evictions_seen - evictions_before);
      if (evictions_seen == evictions_before)
        fail("no eviction after the core reset inside an eviction");
    endtask

    task readback_pool();
      foreach (pool_lines[i])
        request_queue.push_back(make_request(OP_READ, pool_lines[i]));
      drain("read-back");
    endtask

    task check_totals(string what);
      bit [31:0] hits;
      bit [31:0] misses;
      reg_read(REG_HIT_COUNT, hits);
      reg_read(REG_MISS_COUNT, misses);
      if (hits + misses != 32'(lookups_since_reset) + 32'(corrupt_once("totals")))
        fail($sformatf("%s: HIT_COUNT %0d plus MISS_COUNT %0d is not the %0d requests looked up", what, hits, misses,
                       lookups_since_reset));
      reg_expect(REG_CE_COUNT, 0, {what, ", CE_COUNT"});
      reg_expect(REG_UE_COUNT, 0, {what, ", UE_COUNT"});
      reg_expect(REG_STATUS, 32'h1, {what, ", STATUS when idle"});
    endtask

    // Register reads and ignored key writes while traffic runs
    task axi_background();
      bit [31:0] data;
      int result;
      while (!background_stop) begin
        case (rng_axi.below(4))
          0: begin
            axi_read(REG_CONFIG, data, result);
            if (result == AXI_OK && data !== model.register_read(REG_CONFIG))
              fail($sformatf("CONFIG reads %h under traffic, expected %h", data, model.register_read(REG_CONFIG)));
          end
          1: begin
            axi_read(REG_KEY1_LO, data, result);
            if (result == AXI_OK && data !== model.key[1][31:0])
              fail($sformatf("KEY1_LO reads %h under traffic, expected %h", data, model.key[1][31:0]));
          end
          2:
            axi_write(REG_KEY1_LO, 32'(rng_axi.next()), 4'hf, result);
          default: begin
            axi_read(REG_STATUS, data, result);
            if (result == AXI_OK && data[0] !== 1'b1)
              fail($sformatf("STATUS reads %h under traffic: INIT_DONE clear", data));
          end
        endcase
        repeat (int'(rng_axi.range(0, 20)))
          @(posedge clk);
      end
    endtask

    task run_random();
      watchdog_cycles = 200000;
      exact = 0;
      arch_check = 1;
      set_backpressure(int'(seed % 3) * 15 + 10);
      random_stalls = 1;
      fill_delay_min = 2;
      fill_delay_max = seed % 2 == 0 ? 300 : 60;
      power_up(16);
      configure_random();
      build_pool(6, 2, 2);
      background_stop = 0;
      fork
        axi_background();
      join_none
      $display("BENCH cycle %0d: random traffic", cycle);
      random_traffic(2500);
      drain("random traffic");
      random_stalls = 0;
      $display("BENCH cycle %0d: reading back the pool", cycle);
      readback_pool();
      background_stop = 1;
      wait (!axi_busy);
      check_totals("end of random traffic");
      reg_expect(REG_EVICT_COUNT, 32'(evictions_seen), "end of random traffic, EVICT_COUNT");
    endtask

    // Exact replacement: the model predicts every miss, eviction and read

    task exact_serial(int count);
      for (int i = 0; i < count; i++) begin
        issue(exact_request(pool_line(), random_op()));
        settle_exact("serial request");
      end
    endtask

    // A full-line write miss is placed without a fill, so a burst keeps to requests whose outcome waits for the bench
    task exact_bursts(int count);
      for (int b = 0; b < count; b++) begin
        request_t list [$];
        int length;
        int writes;
        length = int'(rng.range(2, 6));
        writes = writes_waiting();
        evict_stall = model.evict_in_use() < 3 && rng.chance(50);

        // Every fourth burst misses in five sectors of the collision group, so their candidates fill up with pending entries
        if (b % 4 == 3) begin
          int start;
          start = int'(rng.below(group.size()));
          for (int i = 0; i < 5; i++)
            list.push_back(exact_request({group[(start + i) % group.size()], 2'(rng.below(4))},
                                         rng.chance(50) ? OP_READ : OP_PREFETCH));
          exact_burst(list, "group burst");
          continue;
        end

        for (int i = 0; i < length; i++) begin
          line_addr_t la;
          bit [1:0] op;
          la = rng.chance(40) ? {group[rng.below(group.size())], 2'(rng.below(4))} : pool_line();
          op = random_op();
          if (op == OP_FULL)
            op = OP_WRITE;
          if (op == OP_WRITE && writes >= 2)
            op = OP_READ;
          if (op == OP_WRITE)
            writes++;
          list.push_back(exact_request(la, op));
        end
        exact_burst(list, "burst");
      end
    endtask

    task run_exact();
      watchdog_cycles = 200000;
      exact = 1;
      arch_check = 1;
      set_backpressure(20);
      fill_delay_min = 2;
      fill_delay_max = 40;
      power_up(16);
      configure_random();
      build_pool(6, 2, 2);
      $display("BENCH cycle %0d: serialized requests", cycle);
      exact_serial(250);
      check_counters("after serialized requests");
      $display("BENCH cycle %0d: bursts with fills held", cycle);
      exact_bursts(50);
      check_counters("after bursts");
      reset_in_eviction();
      configure_random();
      build_pool(5, 1, 2);
      new_eviction_after_reset();
      exact_serial(60);
      exact_bursts(10);
      check_counters("end of exact run");
    endtask

    // ECC: injected errors, corrected and flagged reads, poisoned read-modify-writes, evictions

    task inject(int bit_a, int bit_b, bit two);
      if (tracing)
        $display("BENCH trace cycle %0d: inject bit %0d%s", cycle, bit_a, two ? $sformatf(" and bit %0d", bit_b) : "");
      reg_write(REG_INJECT, {1'b1, two, 5'b0, 9'(bit_b), 7'b0, 9'(bit_a)});
    endtask

    task run_ecc();
      line_addr_t la;
      int word;
      watchdog_cycles = 80000;
      exact = 1;
      arch_check = 0;
      set_backpressure(10);
      fill_delay_min = 2;
      fill_delay_max = 30;
      power_up(16);
      configure_random();
      build_pool(6, 0, 0);

      $display("BENCH cycle %0d: single error on a fill", cycle);
      la = {group[0], 2'd0};
      inject(int'(rng.below(512)), 0, 0);
      reg_expect(REG_INJECT, model.register_read(REG_INJECT), "INJECT armed");
      read_line(la);
      reg_expect(REG_INJECT, model.register_read(REG_INJECT), "INJECT after use");
      read_line(la);
      check_counters("single error");

      $display("BENCH cycle %0d: double error in one word", cycle);
      la = {group[0], 2'd1};
      word = int'(rng.below(8));
      inject(64 * word + 3, 64 * word + 41, 1);
      read_line(la);
      read_line(la);
      check_counters("double error");

      $display("BENCH cycle %0d: partial writes over the poisoned word", cycle);
      write_line(la, line_enable_t'(8'h0f) << (8 * word));
      read_line(la);
      check_counters("poisoned read-modify-write");
      write_line(la, line_enable_t'(8'hff) << (8 * word) | line_enable_t'(1) << (8 * ((word + 4) % 8)));
      read_line(la);
      check_counters("read-modify-write over the whole poisoned word");

      $display("BENCH cycle %0d: two single errors in two words", cycle);
      la = {group[0], 2'd2};
      inject(int'(rng.below(256)), 256 + int'(rng.below(256)), 1);
      read_line(la);
      write_line(la, random_enables());
      read_line(la);
      check_counters("two words");

      $display("BENCH cycle %0d: errors written by a read-modify-write and a full-line write", cycle);
      la = {group[1], 2'd0};
      read_line(la);
      inject(64 * 5 + 7, 64 * 5 + 60, 1);
      write_line(la, 64'h1);
      read_line(la);
      issue(exact_request({group[1], 2'd3}, OP_FULL));
      settle_exact("full-line write");
      inject(int'(rng.below(512)), 0, 0);
      issue(exact_request({group[1], 2'd3}, OP_FULL));
      settle_exact("full-line write with an error");
      read_line({group[1], 2'd3});
      check_counters("write errors");

      $display("BENCH cycle %0d: evicting the lines with errors", cycle);
      evict_sector(group[0]);
      evict_sector(group[1]);
      check_counters("evictions with errors");

      // Fresh lines of one data set land in banks 0 to 3 in turn, so every bank, word and beat sees errors
      $display("BENCH cycle %0d: errors in every bank, word and beat", cycle);
      for (int round = 0; round < 24; round++) begin
        sector_addr_t base;
        base = random_sector();
        for (int b = 0; b < 4; b++) begin
          line_addr_t fresh;
          int word_a;
          int word_b;
          int bit_a;
          int bit_b;
          fresh = {base + 40'(64 * (b + 1)), 2'(round % 4)};
          word_a = (round + 3 * b) % 8;
          word_b = (word_a + 4) % 8;
          bit_a = (5 * round + 17 * b) % 64;
          bit_b = (5 * round + 17 * b + 31) % 64;
          if ((round / 8 + b) % 4 == 3)
            inject(64 * word_a + bit_a, 64 * word_a + (bit_a + 1 + b) % 64, 1);
          else
            inject(64 * word_a + bit_a, 64 * word_b + bit_b, 1);
          read_line(fresh);
        end
        check_counters($sformatf("error round %0d", round));
      end

      // Put a double error in each word of a line in each bank, then write that word's eight bytes and one byte of
      // another word. The written word must read clean, because a partial write poisons only the words it leaves.
      $display("BENCH cycle %0d: partial writes that cover a whole uncorrectable word, in every word and bank", cycle);
      begin
        sector_addr_t base;
        line_addr_t placed [$];
        string banks;
        base = random_sector();
        banks = "";
        for (int b = 0; b < 4; b++) begin
          line_addr_t fresh;
          int set;
          int way;
          fresh = {base + 40'(64 * (b + 1)), 2'd3};
          read_line(fresh);
          way = model.find_sector(fresh[41:2], set);
          if (way >= 0) begin
            placed.push_back(fresh);
            banks = {banks, $sformatf(" %0d", model.line_bank[way][set][3])};
          end
          for (int w = 0; w < 8; w++) begin
            inject(64 * w + 11, 64 * w + 52, 1);
            issue(exact_request(fresh, OP_FULL));
            settle_exact("full-line write with a double error");
            write_line(fresh, line_enable_t'(8'hff) << (8 * w) | line_enable_t'(1) << (8 * ((w + 3) % 8)));
            read_line(fresh);
          end
        end
        $display("BENCH cycle %0d: lines with whole-word writes placed in banks%s", cycle, banks);
        check_counters("partial writes over whole uncorrectable words");

        // Flip every bit of both injection masks once, in pairs within one word, on a line in bank 0
        $display("BENCH cycle %0d: double errors through every bit of both injection masks", cycle);
        for (int i = 0; i < placed.size(); i++) begin
          int set;
          int way;
          way = model.find_sector(placed[i][41:2], set);
          if (way >= 0 && model.line_bank[way][set][placed[i][1:0]] == 2'd0) begin
            for (int k = 0; k < 512; k++) begin
              inject(k, 64 * (k / 64) + (k % 64 + 1 + k / 64) % 64, 1);
              issue(exact_request(placed[i], OP_FULL));
              settle("full-line write through the injection masks", 4);
              request_queue.push_back(exact_request(placed[i], OP_READ));
            end
            break;
          end
          if (i == placed.size() - 1)
            fail("none of the lines with whole-word writes landed in bank 0");
        end
        settle_exact("reads through the injection masks");
        check_counters("double errors through every mask bit");
      end

      // Stream read hits so that a line's first beat follows another line's last beat at once, with the error flag
      // changing between them in both directions
      $display("BENCH cycle %0d: back-to-back reads of lines with an uncorrectable word in one beat", cycle);
      begin
        line_addr_t stream [3];
        request_t list [$];
        stream[0] = {random_sector(), 2'd0};
        stream[1] = {random_sector(), 2'd1};
        stream[2] = {random_sector(), 2'd2};
        inject(64 * 6 + 5, 64 * 6 + 40, 1);
        read_line(stream[0]);
        read_line(stream[1]);
        inject(64 * 1 + 9, 64 * 1 + 50, 1);
        read_line(stream[2]);
        set_backpressure(0);
        for (int i = 0; i < 36; i++)
          list.push_back(exact_request(stream[i < 24 ? i % 3 : rng.below(3)], OP_READ));
        foreach (list[i])
          request_queue.push_back(list[i]);
        while (request_queue.size() > 0)
          @(posedge clk);
        settle_exact("back-to-back reads with errors");
        set_backpressure(10);
        check_counters("back-to-back reads with errors");
      end

      $display("BENCH cycle %0d: random requests with injections", cycle);
      for (int i = 0; i < 120; i++) begin
        // The interface leaves open what naming one bit twice does, so the two bits always differ
        if (rng.chance(25)) begin
          int first;
          int second;
          word = int'(rng.below(8));
          first = int'(rng.below(64));
          second = (first + int'(rng.range(1, 63))) % 64;
          inject(64 * word + first, 64 * word + second, rng.chance(50));
        end
        issue(exact_request(pool_line(), random_op()));
        settle_exact("request with injection");
        check_counters($sformatf("request %0d with injections", i));
      end
      check_counters("end of ECC run");
    endtask

    // Registers

    task run_registers();
      bit [31:0] data;
      bit [31:0] status;
      bit [11:0] unused [10] = '{12'h00C, 12'h028, 12'h02C, 12'h034, 12'h03C, 12'h054, 12'h060, 12'h100, 12'h7FC,
                                  12'hFFC};
      watchdog_cycles = 30000;
      exact = 1;
      arch_check = 1;
      set_backpressure(30);
      fill_delay_min = 2;
      fill_delay_max = 30;
      power_up(16);

      $display("BENCH cycle %0d: reset values", cycle);
      reg_read(REG_CONFIG, data);
      fill_entries = int'(data[7:0]);
      if (fill_entries < 1 || fill_entries > MAX_FILL_ENTRIES) begin
        fail($sformatf("CONFIG reads %h: PST_ENTRIES out of the range of a fill ID", data));
        fill_entries = 16;
      end
      model.fill_entries = fill_entries;
      reg_expect(REG_CONFIG, {11'b0, 5'd16, 4'b0, 4'd8, 8'(fill_entries)}, "CONFIG");
      reg_read(REG_STATUS, status);
      if (status !== 32'h0)
        fail($sformatf("STATUS reads %h right after reset, expected 0 while the walk runs", status));
      for (int address = 0; address <= 'h05C; address += 4)
        if (address != REG_CONFIG && address != REG_STATUS)
          reg_expect(12'(address), 32'h0, "reset value");

      $display("BENCH cycle %0d: unused addresses, strobes and read-only registers", cycle);
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hffff_ffff);
        reg_expect(unused[i], 32'h0, "unused address");
      end
      reg_write(REG_KEY0_LO, 32'hffff_ffff, 4'b0101);
      reg_expect(REG_KEY0_LO, 32'h00ff_00ff, "KEY0_LO with strobes 0101");
      reg_write(REG_KEY0_LO, 32'h1234_5678, 4'b1000);
      reg_expect(REG_KEY0_LO, 32'h12ff_00ff, "KEY0_LO with strobe 1000");
      reg_write(REG_KEY0_HI, 32'hffff_ffff);
      reg_expect(REG_KEY0_HI, 32'h0000_00ff, "KEY0_HI");
      reg_write(REG_KEY0_HI, 32'h0000_0000, 4'b1110);
      reg_expect(REG_KEY0_HI, 32'h0000_00ff, "KEY0_HI with byte 0 not strobed");
      reg_write(REG_INJECT, 32'h41ff_01ff, 4'b0011);
      reg_expect(REG_INJECT, model.register_read(REG_INJECT), "INJECT with strobes 0011");
      reg_write(REG_INJECT, 32'h0000_0000);
      for (int address = REG_CONFIG; address <= REG_ERR_ADDR_HI; address += 4)
        if (address == REG_CONFIG || address >= REG_HIT_COUNT) begin
          reg_write(12'(address), 32'hffff_ffff);
          reg_expect(12'(address), model.register_read(12'(address)), "read-only register");
        end
      reg_write(REG_STATUS, 32'hffff_ffff);
      reg_read(REG_STATUS, status);
      if (status[31:1] !== 31'b0)
        fail($sformatf("STATUS reads %h after a write to it, expected no occupancy", status));
      reg_write(REG_CTRL, 32'h1, 4'b0000);
      reg_expect(REG_CTRL, 32'h0, "CTRL written with no strobe");
      reg_write(REG_KEY1_LO, 32'(rng.next()));
      reg_write(REG_KEY1_HI, 32'(rng.next()));
      reg_write(REG_KEY2_LO, 32'(rng.next()));
      reg_write(REG_KEY2_HI, 32'(rng.next()));
      for (int address = REG_KEY0_LO; address <= REG_KEY2_HI; address += 4)
        reg_expect(12'(address), model.register_read(12'(address)), "key written while disabled");

      $display("BENCH cycle %0d: ENABLE written before the walk ends", cycle);
      reg_read(REG_STATUS, status);
      if (status[0])
        $display("BENCH note: the walk ended before ENABLE was written");
      request_queue.push_back(exact_request({random_sector(), 2'd0}, OP_READ));
      enable_slice();
      do begin
        reg_read(REG_STATUS, status);
        if (!status[0] && requests_accepted > 0 && axi_accept_cycle > first_accept_cycle + 4)
          fail("a request was accepted while STATUS.INIT_DONE still reads 0");
      end while (!status[0] && cycle < 5000);
      model.init_done = 1;
      settle_exact("first request");

      $display("BENCH cycle %0d: CTRL and keys once enabled", cycle);
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_CTRL, 32'h1, "CTRL after writing 0");
      if (corrupt_once("key_write"))
        model.enable = 0;
      reg_write(REG_KEY2_LO, 32'(rng.next()));
      model.enable = 1;
      reg_write(REG_KEY0_HI, 32'(rng.next()));
      for (int address = REG_KEY0_LO; address <= REG_KEY2_HI; address += 4)
        reg_expect(12'(address), model.register_read(12'(address)), "key written while enabled");

      $display("BENCH cycle %0d: STATUS occupancy with fills held", cycle);
      build_pool(6, 0, 0);
      fill_auto = 0;
      for (int g = 0; g < 4; g++) begin
        issue(exact_request({group[g], 2'd0}, g < 2 ? OP_WRITE : OP_READ));
        settle_exact("pending miss");
      end
      for (int g = 0; g < 4; g++)
        issue(exact_request({group[g], 2'd1}, OP_READ));
      issue(exact_request({group[4], 2'd0}, OP_READ));
      settle_exact("held-off requests");
      for (int i = 0; i < 2; i++)
        issue(exact_request({random_sector(), 2'd0}, OP_PREFETCH));
      settle_exact("prefetch misses");
      release_fills("occupancy");
      drain_exact("occupancy drained");

      $display("BENCH cycle %0d: STATUS occupancy with evictions held", cycle);
      for (int g = 0; g < group.size(); g++) begin
        int set;
        if (model.find_sector(group[g], set) >= 0)
          write_line({group[g], 2'd2}, random_enables());
      end
      fill_auto = 0;
      evict_stall = 1;
      for (int i = 0; i < 2; i++) begin
        issue(exact_request({absent_group_sector(0), 2'd3}, OP_READ));
        settle_exact("dirty victim with evictions held");
      end
      if (model.evict_in_use() == 0)
        fail("no eviction entry taken: the victims held no dirty line");
      evict_stall = 0;
      settle_exact("evictions released");
      release_fills("evictions released");
      drain_exact("evictions drained");
      check_counters("after occupancy");

      $display("BENCH cycle %0d: INJECT armed and cleared by its line", cycle);
      reg_write(REG_INJECT, {1'b1, 1'b1, 5'b0, 9'd300, 7'b0, 9'd17});
      reg_expect(REG_INJECT, model.register_read(REG_INJECT), "INJECT armed");
      arch_check = 0;
      read_line({random_sector(), 2'd2});
      reg_expect(REG_INJECT, model.register_read(REG_INJECT), "INJECT after its line");
      check_counters("end of register run");
    endtask

    // Fill entries and hold-off queue filled by one request a cycle while fills are held
    task run_pst_full();
      line_addr_t repeated [$];
      line_addr_t la;
      int repeats;
      int offered;
      int stalled;
      int accepted_before;
      watchdog_cycles = 40000;
      exact = 1;
      arch_check = 1;
      set_backpressure(0);
      fill_delay_min = 2;
      fill_delay_max = 10;
      power_up(16);
      configure_random();
      fill_auto = 0;
      offered = fill_entries + HOLD_ENTRIES + 12;
      $display("BENCH cycle %0d: %0d misses offered one a cycle, fills held", cycle, offered);
      for (int i = 0; i < offered; i++)
        request_queue.push_back(exact_request({random_sector(), 2'(rng.below(4))}, rng.chance(80) ? OP_READ : OP_PREFETCH));
      stalled = 0;
      accepted_before = requests_accepted;
      while (stalled < 200) begin
        @(posedge clk);
        if (requests_accepted != accepted_before)
          stalled = 0;
        else
          stalled++;
        accepted_before = requests_accepted;
      end
      $display("BENCH cycle %0d: %0d accepted, %0d fill entries and %0d hold-off entries in the model", cycle,
               requests_accepted, model.fill_in_use(), model.hold_queue.size());
      if (model.hold_queue.size() > HOLD_ENTRIES)
        fail($sformatf("%0d requests held off with the fill entries full, beyond the %0d of the hold-off queue",
                       model.hold_queue.size(), HOLD_ENTRIES));
      if (model.fill_in_use() != fill_entries)
        fail($sformatf("only %0d of %0d fill entries in use with fills held", model.fill_in_use(), fill_entries));
      check_status("fill entries full");
      release_fills("PST drained");
      drain_exact("PST drained");
      if (reads_pending.size() != 0)
        fail($sformatf("%0d reads never returned", reads_pending.size()));

      // A second fill of an ID whose fill has been taken names no waiting miss, so the slice must drop it. Each
      // round takes one fill entry more, so every entry is once the last one taken before its fill returns.
      $display("BENCH cycle %0d: rounds of 1 to %0d misses, each fill sent twice", cycle, fill_entries);
      repeats = 0;
      for (int round = 1; round <= fill_entries; round++) begin
        fill_auto = 0;
        repeated.delete();
        for (int i = 0; i < round; i++) begin
          repeated.push_back({random_sector(), 2'(rng.below(4))});
          request_queue.push_back(exact_request(repeated[i], OP_READ));
        end
        while (request_queue.size() > 0)
          @(posedge clk);
        settle_exact("fill entries taken again");
        if (model.fill_in_use() != round || model.hold_queue.size() != 0)
          fail($sformatf("%0d fill entries in use and %0d requests held off after %0d misses", model.fill_in_use(),
                         model.hold_queue.size(), round));
        accepted_before = stale_fills_accepted;
        fill_duplicates = 1;
        foreach (fills[i])
          if (fills[i].busy)
            fills[i].released = 1;
        drain_exact("repeated fills");
        fill_duplicates = 0;
        repeats += stale_fills_accepted - accepted_before;
        if (stale_fills_accepted - accepted_before != round + int'(corrupt_once("repeated_fills")))
          fail($sformatf("%0d of %0d repeated fills accepted", stale_fills_accepted - accepted_before, round));
      end
      $display("BENCH cycle %0d: %0d repeated fills accepted and dropped", cycle, repeats);
      foreach (repeated[i])
        read_line(repeated[i]);

      // Free one fill entry at a time with every other entry in use, so the next miss must take that entry, and
      // return its fill at once
      $display("BENCH cycle %0d: every fill entry in use, each entry freed and taken again", cycle);
      fill_auto = 0;
      for (int i = 0; i < fill_entries; i++)
        issue(exact_request({random_sector(), 2'(rng.below(4))}, OP_READ));
      settle_exact("every fill entry in use");
      for (int id = 0; id < fill_entries; id++) begin
        if (!fills[id].busy) begin
          fail($sformatf("fill ID %0d not outstanding with every fill entry in use", id));
          break;
        end
        release_fill(id);
        la = {random_sector(), 2'(rng.below(4))};
        issue(exact_request(la, OP_READ));
        settle_exact("freed fill entry taken");
        foreach (fills[i])
          if (fills[i].busy && fills[i].la == la)
            release_fill(i);
        issue(exact_request({random_sector(), 2'(rng.below(4))}, OP_READ));
        settle_exact("freed fill entry taken again");
        if (fills_outstanding() != fill_entries)
          fail($sformatf("%0d fills outstanding after a freed entry was taken", fills_outstanding()));
      end
      foreach (fills[i])
        if (fills[i].busy)
          fills[i].released = 1;
      drain_exact("reused fill entries");
      check_counters("after the repeated fills");
      check_counters("end of PST run");
    endtask

    // Directed ordering cases

    task run_ordering();
      request_t list [$];
      sector_addr_t victims [$];
      bit [31:0] status;
      sector_addr_t chase;
      sector_addr_t nearby [$];
      line_addr_t la;
      line_addr_t victim_line;
      int victim;
      int victim_set;
      int adjacent;
      int reached;
      int held;
      watchdog_cycles = 120000;
      exact = 1;
      arch_check = 1;
      set_backpressure(10);
      fill_delay_min = 2;
      fill_delay_max = 30;
      power_up(16);
      configure_random();
      build_pool(6, 2, 2);

      $display("BENCH cycle %0d: back-to-back writes to the lines of one clean sector, then its eviction", cycle);
      for (int l = 0; l < 4; l++)
        read_line({group[0], 2'(l)});
      for (int l = 0; l < 4; l++)
        list.push_back(exact_request({group[0], 2'(l)}, l == 3 ? OP_FULL : OP_WRITE));
      exact_burst(list, "writes to one sector");
      evict_sector(group[0]);

      $display("BENCH cycle %0d: a miss followed at once by requests to its victim sector and set", cycle);
      for (int g = 1; g < group.size(); g++) begin
        int set;
        if (model.find_sector(group[g], set) >= 0)
          write_line({group[g], 2'd1}, random_enables());
      end
      chase = absent_group_sector(0);
      victim = model.predict_victim(chase, victim_set);
      victim_line = {model.tag_sa[victim][victim_set], 2'd1};
      list.delete();
      list.push_back(exact_request({chase, 2'd1}, OP_READ));
      list.push_back(exact_request(victim_line, OP_WRITE));
      list.push_back(exact_request({absent_group_sector(chase), 2'd1}, OP_READ));
      list.push_back(exact_request(victim_line, OP_READ));
      exact_burst(list, "victim chase");

      // Two victims at a time, so two eviction entries are in use while their lines are read again. One write per
      // victim at most, since held writes keep their pool slots and four of them would close the request port.
      $display("BENCH cycle %0d: evicted lines read again while their evictions wait", cycle);
      for (int i = 0; i < 3; i++) begin
        sector_addr_t victims_held [$];
        list.delete();
        foreach (group[g])
          if (model.find_sector(group[g], victim_set) >= 0)
            for (int l = 0; l < 4; l++)
              if (model.line_present({group[g], 2'(l)}) && rng.chance(60))
                write_line({group[g], 2'(l)}, random_enables());
        evict_stall = 1;
        fill_auto = 0;
        for (int k = 0; k < 2; k++) begin
          chase = absent_group_sector(0);
          victim = model.predict_victim(chase, victim_set);
          if (victim >= 0 && model.tag_valid[victim][victim_set])
            victims_held.push_back(model.tag_sa[victim][victim_set]);
          issue(exact_request({chase, 2'd0}, OP_READ));
          settle_exact("chase with evictions held");
        end
        foreach (victims_held[v])
          for (int l = 0; l < 4; l++)
            list.push_back(exact_request({victims_held[v], 2'(l)}, l == 0 ? OP_WRITE : OP_READ));
        foreach (list[j])
          request_queue.push_back(list[j]);
        while (request_queue.size() > 0)
          @(posedge clk);
        settle_exact("reads behind held evictions");
        wait_cycles(100);
        evict_stall = 0;
        settle_exact("evictions released");
        release_fills("reads behind evictions");
        fill_auto = 1;
        settle_exact("reads behind evictions done");
      end

      $display("BENCH cycle %0d: partial write followed at once by a read and another partial write", cycle);
      la = {group[1], 2'd3};
      read_line(la);
      list.delete();
      for (int i = 0; i < 3; i++) begin
        list.push_back(exact_request(la, OP_WRITE));
        list.push_back(exact_request(la, OP_READ));
      end
      list.push_back(exact_request(la, OP_WRITE));
      list.push_back(exact_request(la, OP_WRITE));
      list.push_back(exact_request(la, OP_READ));
      exact_burst(list, "read-modify-write sequence");

      $display("BENCH cycle %0d: writes to a pending sector, then write hits", cycle);
      nearby.push_back(random_sector());
      for (int k = 1; k < 4; k++)
        nearby.push_back(nearby[0] + 40'(64 * k));
      foreach (nearby[i])
        read_line({nearby[i], 2'd0});
      la = {random_sector(), 2'd0};
      list.delete();
      list.push_back(exact_request(la, OP_WRITE));
      list.push_back(exact_request({la[41:2], 2'd1}, OP_WRITE));
      list.push_back(exact_request({la[41:2], 2'd0}, OP_READ));
      for (int i = 0; i < 6; i++)
        if (model.line_present({nearby[i % 4], 2'd0}))
          list.push_back(exact_request({nearby[i % 4], 2'd0}, OP_WRITE));
      list.push_back(exact_request({nearby[0], 2'd0}, OP_READ));
      exact_burst(list, "writes behind a pending sector");

      $display("BENCH cycle %0d: a read miss and a read of another line of its sector on the next cycle", cycle);
      la = {random_sector(), 2'd2};
      list.delete();
      list.push_back(exact_request(la, OP_READ));
      list.push_back(exact_request({la[41:2], 2'd0}, OP_READ));
      exact_burst(list, "request one cycle behind a miss");
      if (!model.line_present({la[41:2], 2'd0}))
        fail($sformatf("line %h not present after the request behind its sector's miss", {la[41:2], 2'd0}));

      $display("BENCH cycle %0d: two requests held off behind one sector's miss, replayed by its fill", cycle);
      la = {random_sector(), 2'd1};
      list.delete();
      list.push_back(exact_request(la, OP_READ));
      list.push_back(exact_request(la, OP_WRITE));
      list.push_back(exact_request({la[41:2], 2'd3}, OP_READ));
      exact_burst(list, "replay of two requests");
      if (model.hold_queue.size() != 0)
        fail($sformatf("%0d requests left in the hold-off queue after the replay", model.hold_queue.size()));

      // Pairs one cycle apart meet in stages 1 and 2 of the tag pipeline, and pairs two cycles apart in stages 1
      // and 3, where the second must still see the first held off
      $display("BENCH cycle %0d: two requests to a sector one or two cycles apart while its fill completes", cycle);
      set_backpressure(0);
      adjacent = 0;
      held = model.held_on_sector;
      for (int offset = 0; offset < 32; offset++)
        for (int gap = 0; gap < 2; gap++) begin
          sector_addr_t sa;
          sa = random_sector();
          list.delete();
          list.push_back(exact_request({sa, 2'd1}, OP_WRITE));
          list.push_back(exact_request({sa, 2'd1}, OP_READ));
          pair_behind_fill(sa, list, offset, gap, adjacent);
          sa = random_sector();
          list.delete();
          list.push_back(exact_request({sa, 2'd2}, OP_WRITE));
          list.push_back(exact_request({sa, 2'd2}, OP_WRITE));
          pair_behind_fill(sa, list, offset, gap, adjacent);
          read_line({sa, 2'd2});
        end
      $display("BENCH cycle %0d: %0d of 128 pairs accepted one or two cycles apart as sent, %0d requests held off",
               cycle, adjacent, model.held_on_sector - held);
      if (adjacent != 128)
        fail($sformatf("only %0d of 128 pairs behind a fill were accepted on successive cycles or one cycle apart",
                       adjacent));

      // A free that falls while a new request is in stage 1 behind a queued request to its sector must still wake it
      $display("BENCH cycle %0d: a read behind a held-off write to its line, sent 0 to 31 cycles after the fill", cycle);
      for (int offset = 0; offset < 32; offset++)
        request_at_free(offset);

      $display("BENCH cycle %0d: a request to a sector whose last eviction word is released at offsets", cycle);
      reached = 0;
      held = model.held_on_sector;
      for (int offset = 0; offset < 20; offset++)
        free_in_window(offset, reached);
      $display("BENCH cycle %0d: %0d of 20 evictions held at their last word, %0d requests held off on their sector",
               cycle, reached, model.held_on_sector - held);

      $display("BENCH cycle %0d: a write miss's fill followed by a miss whose only free candidate it is", cycle);
      held = model.held_all_pending;
      for (int offset = 0; offset < 32; offset++)
        write_fill_then_victim(offset);
      $display("BENCH cycle %0d: 32 write-miss sectors evicted, %0d misses held off with all candidates pending", cycle,
               model.held_all_pending - held);
      set_backpressure(10);

      check_counters("after the exact ordering cases");

      // The order of the held reads' count updates against the fill's probe is open, so only data is checked here
      $display("BENCH cycle %0d: read data held while fills reuse frames of the same data set", cycle);
      exact = 0;
      for (int k = 4; k < 8; k++)
        nearby.push_back(nearby[0] + 40'(64 * k));
      fill_auto = 0;
      for (int k = 4; k < 8; k++)
        request_queue.push_back(make_request(OP_PREFETCH, {nearby[k], 2'd0}));
      wait_cycles(60);
      rdat_stall = 1;
      for (int i = 0; i < 8; i++)
        request_queue.push_back(make_request(OP_READ, {nearby[i % 4], 2'd0}));
      wait_cycles(40);
      foreach (fills[i])
        if (fills[i].busy)
          fills[i].released = 1;
      wait_cycles(200);
      rdat_stall = 0;
      fill_auto = 1;
      drain("held read data");
      foreach (nearby[k])
        request_queue.push_back(make_request(OP_READ, {nearby[k], 2'd0}));
      drain("read-back after held read data");

      // Held evictions stop the slice's lookups once its operation queue is full, so which request takes a freed
      // eviction entry is up to the slice, and only data and the entry limit are checked
      $display("BENCH cycle %0d: more dirty victims than eviction entries, evictions held", cycle);
      victims.delete();
      for (int k = 0; k < 4; k++) begin
        build_pool(8, 0, 0);
        for (int g = 0; g < 4; g++)
          request_queue.push_back(make_request(OP_READ, {group[g], 2'd0}));
        drain("dirty victims prepared");
        for (int g = 0; g < 4; g++)
          request_queue.push_back(make_request(OP_WRITE, {group[g], 2'd0}));
        drain("dirty victims written");
        foreach (group[g])
          victims.push_back(group[g]);
      end
      evict_stall = 1;
      fill_auto = 0;
      for (int i = 0; i < victims.size(); i++)
        if (i % 8 >= 4)
          request_queue.push_back(make_request(OP_PREFETCH, {victims[i], 2'd1}));
      for (int i = 0; i < victims.size(); i++)
        if (i % 8 < 4)
          request_queue.push_back(make_request(OP_READ, {victims[i], 2'd0}));
      wait_cycles(300);
      reg_read(REG_STATUS, status);
      $display("BENCH cycle %0d: %0d eviction entries in use with evictions held", cycle, status[19:16]);
      if (status[19:16] > EVICT_ENTRIES)
        fail($sformatf("STATUS reads %h: more than %0d eviction entries in use", status, EVICT_ENTRIES));
      evict_stall = 0;
      fill_auto = 1;
      drain("dirty victims released");
      foreach (victims[i])
        request_queue.push_back(make_request(OP_READ, {victims[i], 2'd0}));
      drain("read-back of the dirty victims");
      check_totals("end of ordering run");

      // Whether the read hits before the retirement or misses after it depends on the fill sequencing, so these
      // cases are judged on data and on the order of the miss and the eviction only
      $display("BENCH cycle %0d: a read of a dirty line sent as a fill retires it", cycle);
      set_backpressure(0);
      reached = 0;
      for (int offset = 0; offset < 24; offset++)
        read_at_retirement(offset, reached);
      $display("BENCH cycle %0d: %0d of 24 reads of a retired line missed, the others hit before the retirement", cycle,
               reached);
      set_backpressure(10);
      check_totals("end of retirement cases");
      fill_against_streams();
    endtask

    // Fill against streams of hits
    // Each pass starts from a core reset with the same keys, so that the passes differ only in the stream and in the
    // point at which the fill is released.

    bit [39:0] case_keys [3];

    task restart_slice(string what);
      $display("BENCH cycle %0d: core reset before %s", cycle, what);
      apply_reset(1, 0, 8);
      configure(case_keys[0], case_keys[1], case_keys[2]);
    endtask

    // Random sector whose line la[1:0] lies in data row row
    function line_addr_t row_line(bit [7:0] row);
      sector_addr_t sa;
      sa = random_sector();
      return {sa[39:6], row};
    endfunction

    // Bank of a present line, as the model placed it
    function int line_bank(line_addr_t la);
      int way;
      int set;
      way = model.find_sector(la[41:2], set);
      if (way < 0 || !model.line_valid[way][set][la[1:0]])
        return -1;
      return int'(model.line_bank[way][set][la[1:0]]);
    endfunction

    // Read the four lines of row_lines into banks 0 to 3 of an empty data row, hold the fill of a prefetch of
    // prefetch_line (bank 0 of the next row), and stream 64 hits to banks 1 to 3, one a cycle: reads and full-line
    // writes alternately, or two reads then two writes. The fill is released after release_after requests of the
    // stream, so that it waits at the scheduler while the stream runs.
    task stream_pass(line_addr_t row_lines [4], line_addr_t prefetch_line, bit pairs, int release_after);
      request_t list [$];
      int id;
      int target;
      foreach (row_lines[k])
        read_line(row_lines[k]);
      foreach (row_lines[k])
        if (line_bank(row_lines[k]) != k)
          fail($sformatf("fill against streams: setup placed line %h in bank %0d, not %0d", row_lines[k],
                         line_bank(row_lines[k]), k));
      fill_auto = 0;
      issue(exact_request(prefetch_line, OP_PREFETCH));
      wait_miss_taken(prefetch_line, id);
      if (id < 0)
        return;
      for (int i = 0; i < 64; i++)
        list.push_back(exact_request(row_lines[1 + i % 3], (pairs ? i % 4 < 2 : i % 2 == 0) ? OP_READ : OP_FULL));
      llc_lost_cycle_pkg::window = 0;
      target = requests_accepted + release_after;
      foreach (list[i])
        request_queue.push_back(list[i]);
      while (requests_accepted < target)
        @(posedge clk);
      fills[id].released = 1;
      while (request_queue.size() > 0)
        @(posedge clk);
      fill_auto = 1;
      settle_exact("fill against a stream of hits");
      if (llc_lost_cycle_pkg::attached)
        $display("BENCH cycle %0d: fill against %s, released after %0d requests: longest lost run %0d", cycle,
                 pairs ? "read pairs and write pairs" : "alternate reads and writes", release_after,
                 llc_lost_cycle_pkg::window);
    endtask

    task fill_against_streams();
      line_addr_t row_lines [4];
      line_addr_t prefetch_line;
      bit [7:0] row;
      $display("BENCH cycle %0d: a prefetch fill in bank 0 against streams of hits to banks 1 to 3", cycle);
      exact = 1;
      arch_check = 1;
      set_backpressure(0);
      fill_auto = 1;
      fill_delay_min = 2;
      fill_delay_max = 8;
      foreach (case_keys[i])
        case_keys[i] = 40'(rng.next());
      row = 8'(rng.below(256));
      foreach (row_lines[k])
        row_lines[k] = row_line(row);
      prefetch_line = row_line(row + 8'd1);
      for (int pairs = 0; pairs < 2; pairs++)
        for (int release_after = 0; release_after < 8; release_after++) begin
          restart_slice("a fill against a stream of hits");
          stream_pass(row_lines, prefetch_line, pairs, release_after);
        end
      check_counters("end of the fill against streams");
    endtask

    // From a core reset, write line A of a fresh data set and read three more lines of that set, so that A, dirty
    // and in bank 0, is the data victim of a fifth line's fill. Release that fill and read A offset cycles later.
    task read_at_retirement(int offset, ref int missed);
      line_addr_t lines [5];
      sector_addr_t base;
      int data_set;
      int id;
      int misses_before;
      apply_reset(1, 0, 8);
      configure_random();
      exact = 1;
      fill_auto = 1;
      base = random_sector();
      for (int k = 0; k < 5; k++)
        lines[k] = {base + 40'(64 * k), 2'(offset % 4)};
      data_set = int'(lines[0][7:0]);
      issue(exact_request(lines[0], OP_FULL));
      settle_exact("line to retire written");
      for (int k = 1; k < 4; k++)
        read_line(lines[k]);
      if (model.data_victim(data_set) != 0 || model.frame_owner(0, data_set) != lines[0] ||
          !model.line_is_dirty(lines[0])) begin
        fail($sformatf("line %h is not the dirty data victim of its data set at offset %0d", lines[0], offset));
        return;
      end
      fill_auto = 0;
      issue(exact_request(lines[4], OP_READ));
      wait_miss_taken(lines[4], id);
      if (id < 0)
        return;
      exact = 0;
      misses_before = misses_seen;
      fills[id].released = 1;
      wait_cycles(offset);
      issue(make_request(OP_READ, lines[0]));
      fill_auto = 1;
      drain($sformatf("read of a retired line at offset %0d", offset));
      if (misses_seen > misses_before)
        missed++;
    endtask

    // Wait until the memory side has taken the miss for a line, and return its fill ID
    task wait_miss_taken(line_addr_t la, output int id);
      id = -1;
      for (int waited = 0; waited < 2000 && id < 0; waited++) begin
        @(posedge clk);
        foreach (fills[i])
          if (fills[i].busy && fills[i].la == la)
            id = i;
      end
      if (id < 0)
        fail($sformatf("miss for line %h not taken", la));
    endtask

    // Hold a read miss's fill, release it, and send two requests to its sector offset cycles later
    task pair_behind_fill(sector_addr_t sa, request_t pair [$], int offset, int gap, ref int adjacent);
      int id;
      int target;
      fill_auto = 0;
      issue(exact_request({sa, 2'd0}, OP_READ));
      wait_miss_taken({sa, 2'd0}, id);
      if (id < 0)
        return;
      fills[id].released = 1;
      wait_cycles(offset);
      target = requests_accepted + 2;
      pause_after_next = gap;
      foreach (pair[i])
        request_queue.push_back(pair[i]);
      for (int waited = 0; waited < 2000 && requests_accepted < target; waited++)
        @(posedge clk);
      if (accept_spacing == gap + 1 && !corrupt_once("pair_spacing"))
        adjacent++;
      fill_auto = 1;
      settle_exact($sformatf("pair %0d cycles apart behind a fill at offset %0d", gap + 1, offset));
    endtask

    // Hold a write off behind a read miss's held fill, release the fill, and send a read of the written line offset
    // cycles later
    task request_at_free(int offset);
      sector_addr_t sa;
      int id;
      sa = random_sector();
      fill_auto = 0;
      issue(exact_request({sa, 2'd0}, OP_READ));
      wait_miss_taken({sa, 2'd0}, id);
      if (id < 0)
        return;
      issue(exact_request({sa, 2'd0}, OP_WRITE));
      settle_exact($sformatf("write held off behind a fill, offset %0d", offset));
      fills[id].released = 1;
      wait_cycles(offset);
      issue(exact_request({sa, 2'd0}, OP_READ));
      fill_auto = 1;
      settle_exact($sformatf("read behind a held-off write at offset %0d from the fill", offset));
    endtask

    // Hold a dirty victim's last eviction word while the fill entries are free, send a request to the victim sector,
    // and release the word offset cycles later
    task free_in_window(int offset, ref int reached);
      sector_addr_t chase;
      sector_addr_t victim_sa;
      int victim;
      int victim_set;
      int set;
      bit ready;
      foreach (group[g])
        if (model.find_sector(group[g], set) >= 0)
          write_line({group[g], 2'd0}, random_enables());
      chase = absent_group_sector(0);
      victim = model.predict_victim(chase, victim_set);
      if (victim < 0 || !model.tag_valid[victim][victim_set] ||
          (model.line_valid[victim][victim_set] & model.line_dirty[victim][victim_set]) == 0) begin
        fail($sformatf("no dirty victim for sector %h at offset %0d", chase, offset));
        return;
      end
      victim_sa = model.tag_sa[victim][victim_set];
      evict_hold_last = 1;
      issue(exact_request({chase, 2'd0}, OP_READ));

      // Let every eviction of the victim but the last one finish
      ready = 0;
      for (int waited = 0; waited < 4000 && !ready; waited++) begin
        @(posedge clk);
        if (evict_word == 8 && model.expected_evictions.size() > 1) begin
          evict_hold_last = 0;
          while (evict_word == 8)
            @(posedge clk);
          evict_hold_last = 1;
        end
        ready = evict_word == 8 && model.expected_evictions.size() == 1 && model.fill_in_use() == 0 &&
                model.expected_reads.size() == 0 && model.evict_in_use() == 1 && !bench_busy_but_eviction();
      end
      if (!ready) begin
        evict_hold_last = 0;
        fail($sformatf("eviction of sector %h not held at its last word with the fill entries free", victim_sa));
        return;
      end
      reached++;
      request_queue.push_back(exact_request({victim_sa, 2'(rng.below(4))}, OP_READ));
      wait_cycles(offset);
      evict_hold_last = 0;
      settle_exact($sformatf("request to a sector whose eviction entry is freed at offset %0d", offset));
    endtask

    function bit bench_busy_but_eviction();
      return wdat_queue_data.size() > 0 || fill_sending || rdat_beat != 0 || fills_outstanding() > 0 ||
             model.expected_misses.size() > 0;
    endfunction

    // Fill a write miss whose set's other three candidates are pending, and send a miss to that set offset cycles later
    task write_fill_then_victim(int offset);
      request_t write;
      int id;
      int set;
      build_pool(5, 0, 0);
      fill_auto = 0;
      write = exact_request({group[0], 2'd3}, OP_WRITE);
      issue(write);
      wait_miss_taken(write.la, id);
      if (id < 0)
        return;
      for (int g = 1; g < 4; g++)
        issue(exact_request({group[g], 2'd0}, OP_READ));
      settle_exact("three candidates pending beside a write miss");
      if (model.predict_victim(group[4], set) >= 0) begin
        fail($sformatf("sector %h has a candidate that is not pending", group[4]));
        return;
      end
      fills[id].released = 1;
      wait_cycles(offset);
      issue(exact_request({group[4], 2'd0}, OP_READ));
      settle_exact($sformatf("miss at offset %0d behind a write miss's fill", offset));
      if (model.find_sector(group[0], set) >= 0 || corrupt_once("write_victim"))
        fail($sformatf("sector %h of the write miss was not the victim at offset %0d", group[0], offset));
      release_fills("fills beside a write miss");
      fill_auto = 1;
      settle_exact("write miss and victim choice done");
    endtask

    function sector_addr_t sector_for(int way, int set);
      sector_addr_t sa;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        sa = random_sector();
        if (model.set_index(sa, way) == 7'(set))
          return sa;
      end
      fail($sformatf("no sector found for set %0d of way %0d", set, way));
      return sa;
    endfunction

    // Valid line of a sector, or its line 0 where a retirement has left it none
    function line_addr_t present_line(sector_addr_t sa, output bit found);
      found = 1;
      for (int l = 0; l < 4; l++)
        if (model.line_present({sa, 2'(l)}))
          return {sa, 2'(l)};
      found = 0;
      return {sa, 2'd0};
    endfunction

    // Take all but one eviction entry with the eviction channel held, then look up every held victim sector. The
    // request port stays closed while no eviction entry is free, so the last entry is left open.
    task held_evictions();
      sector_addr_t victims [$];
      request_t list [$];
      bit [31:0] status;
      $display("BENCH cycle %0d: seven dirty victims with evictions held, then requests to each", cycle);
      evict_stall = 1;
      fill_auto = 0;
      while (victims.size() < EVICT_ENTRIES - 1) begin
        sector_addr_t sa;
        int victim;
        int set;
        sa = random_sector();
        victim = model.predict_victim(sa, set);
        if (victim < 0 || !model.tag_valid[victim][set] || model.free_evict_entry() < 0)
          continue;
        begin
          line_addr_t la;
          bit found;
          la = present_line(model.tag_sa[victim][set], found);
          if (!found || !model.line_is_dirty(la))
            continue;
        end
        victims.push_back(model.tag_sa[victim][set]);
        issue(exact_request({sa, 2'(rng.below(4))}, OP_READ));
        settle_exact("dirty victim with its eviction held");
      end
      reg_read(REG_STATUS, status);
      $display("BENCH cycle %0d: %0d eviction entries in use", cycle, status[19:16]);
      if (status[19:16] != victims.size() + int'(corrupt_once("held_victims")))
        fail($sformatf("STATUS reads %h with %0d dirty victims held", status, victims.size()));
      foreach (victims[i])
        request_queue.push_back(exact_request({victims[i], 2'(rng.below(4))}, OP_READ));
      while (request_queue.size() > 0)
        @(posedge clk);
      settle_exact("requests to sectors with evictions held");
      wait_cycles(50);
      evict_stall = 0;
      settle_exact("held evictions released");
      release_fills("fills behind held evictions");
      fill_auto = 1;
      settle_exact("held evictions done");
      check_status("held evictions done");
    endtask

    // Write clean lines of one way on alternate cycles between read hits, so that way's update buffer fills and
    // drains while the written sectors are read again on the next cycles
    task update_buffer_writes();
      $display("BENCH cycle %0d: back-to-back tag updates in each way, read again at once", cycle);
      for (int w = 0; w < WAYS; w++) begin
        line_addr_t written [$];
        line_addr_t others [$];
        request_t list [$];
        for (int set = 0; set < (w == 3 ? 127 : 128); set++)
          for (int l = 0; l < 4; l++) begin
            line_addr_t la;
            la = {model.tag_sa[w][set], 2'(l)};
            if (model.tag_valid[w][set] && model.line_present(la)) begin
              if (!model.line_is_dirty(la) && written.size() < 12 && rng.chance(40))
                written.push_back(la);
              else if (others.size() < 24 && rng.chance(20))
                others.push_back(la);
            end
          end
        foreach (written[i]) begin
          list.push_back(exact_request(written[i], OP_WRITE));
          list.push_back(exact_request(others[(2 * i) % others.size()], OP_READ));
          if (i > 0)
            list.push_back(exact_request(written[i - 1], i % 2 == 0 ? OP_READ : OP_WRITE));
          list.push_back(exact_request(others[(2 * i + 1) % others.size()], OP_READ));
        end
        exact_burst(list, $sformatf("tag updates in way %0d", w));
        foreach (written[i])
          read_line(written[i]);
      end
    endtask

    // Write a dirty sector into every tag entry, way by way, then miss onto every entry with all candidates valid
    task run_capacity();
      sector_addr_t recent [$];
      watchdog_cycles = 300000;
      exact = 1;
      arch_check = 1;
      set_backpressure(0);
      fill_delay_min = 1;
      fill_delay_max = 4;
      power_up(16);
      configure_random();

      // A sector whose candidates in the lower ways are valid takes its invalid candidate in this way
      $display("BENCH cycle %0d: a dirty sector in every tag entry", cycle);
      for (int w = 0; w < WAYS; w++)
        for (int set = 0; set < (w == 3 ? 127 : 128); set++) begin
          issue(exact_request({sector_for(w, set), 2'(rng.below(4))}, OP_FULL));
          settle("tag entry written");
        end
      check_status("every tag entry written");
      check_counters("every tag entry written");

      // Saturate every sector count, so the misses below choose their victims by aged and saturated counts
      $display("BENCH cycle %0d: three read hits on every tag entry", cycle);
      for (int w = 0; w < WAYS; w++) begin
        request_t list [$];
        for (int k = 0; k < 3; k++)
          for (int set = 0; set < (w == 3 ? 127 : 128); set++)
            if (model.tag_valid[w][set]) begin
              line_addr_t la;
              bit found;
              la = present_line(model.tag_sa[w][set], found);
              if (found)
                list.push_back(exact_request(la, OP_READ));
            end
        exact_burst(list, $sformatf("hits on way %0d", w));
      end
      check_counters("saturated sector counts");

      held_evictions();

      $display("BENCH cycle %0d: a sector miss onto every tag entry", cycle);
      for (int w = 0; w < WAYS; w++)
        for (int set = 0; set < (w == 3 ? 127 : 128); set++) begin
          sector_addr_t sa;
          sa = sector_for(w, set);
          recent.push_back(sa);
          issue(exact_request({sa, 2'(rng.below(4))}, rng.chance(50) ? OP_FULL : OP_READ));
          settle("sector miss");
        end
      check_status("sector misses");
      check_counters("sector misses");

      update_buffer_writes();

      $display("BENCH cycle %0d: requests to recent sectors", cycle);
      for (int i = 0; i < 200; i++) begin
        issue(exact_request({recent[rng.below(recent.size())], 2'(rng.below(4))}, random_op()));
        settle("recent sector");
      end
      drain_exact("end of capacity run");
      check_counters("end of capacity run");
    endtask

    // Resets in mid-traffic

    task traffic_background();
      while (!traffic_stop) begin
        request_queue.push_back(make_request(random_op(), pool_line()));
        while (request_queue.size() > 4 && !traffic_stop)
          @(posedge clk);
      end
    endtask

    task run_reset_mid();
      bit [31:0] data;
      bit [31:0] key_before;
      int result;
      int accepted;
      int completed;
      bit [31:0] inject_old;
      bit [31:0] inject_new;
      watchdog_cycles = 30000;
      exact = 0;
      arch_check = 1;
      set_backpressure(20);
      fill_delay_min = 2;
      fill_delay_max = 80;
      power_up(16);
      configure_random();
      build_pool(6, 2, 2);
      traffic_stop = 0;
      fork
        traffic_background();
      join_none
      wait_cycles(1500);

      $display("BENCH cycle %0d: rst_n alone in mid-traffic, with a register read in flight", cycle);
      key_before = model.key[0][31:0];
      fork
        begin
          axi_read(REG_KEY0_LO, data, result);
          if (result != AXI_OK || (data !== 0 && data !== key_before))
            fail($sformatf("KEY0_LO read across the core reset returns %h, expected 0 or %h", data, key_before));
        end
        begin
          wait_cycles(int'(rng.range(0, 8)));
          apply_reset(1, 0, int'(rng.range(8, 40)));
        end
      join
      reg_expect(REG_CONFIG, model.register_read(REG_CONFIG), "first register read after the core reset");
      reg_expect(REG_KEY0_LO, 32'h0, "KEY0_LO after the core reset");
      stale_fill_id = 6'(rng.below(fill_entries));
      stale_fill_wanted = !corrupting("stale_fill");
      wait_cycles(100);
      if (stale_fills_accepted != 1)
        fail("a fill naming no waiting miss was not accepted after the core reset");
      configure_random();
      wait_cycles(1500);

      $display("BENCH cycle %0d: rst_axi_n alone in mid-traffic, with a register write in flight", cycle);
      reg_read(REG_INJECT, inject_old);
      inject_new = {2'b0, 5'b0, 9'(rng.below(512)), 7'b0, 9'(rng.below(512))};
      accepted = requests_accepted;
      completed = reads_completed;
      fork
        axi_write(REG_INJECT, inject_new, 4'hf, result);
        begin
          wait_cycles(int'(rng.range(0, 6)));
          apply_reset(0, 1, int'(rng.range(300, 400)));
        end
      join
      if (requests_accepted == accepted || reads_completed == completed)
        fail("mesh traffic stopped while rst_axi_n was low");
      reg_read(REG_INJECT, data);
      if (data !== inject_old && data !== inject_new)
        fail($sformatf("INJECT reads %h after the AXI4-Lite reset, expected %h or %h", data, inject_old, inject_new));
      reg_expect(REG_CTRL, 32'h1, "CTRL after the AXI4-Lite reset");
      for (int address = REG_KEY0_LO; address <= REG_KEY2_HI; address += 4)
        reg_expect(12'(address), model.register_read(12'(address)), "key after the AXI4-Lite reset");
      wait_cycles(800);
      traffic_stop = 1;
      drain("end of reset run");
      readback_pool();
      check_totals("end of reset run");

      // Send two fills that name no waiting miss while the tag walk after a core reset runs, so both fill buffers
      // hold a complete line at once. This comes last, so the traffic above stays as it was.
      $display("BENCH cycle %0d: two fills naming no waiting miss during the walk after a core reset", cycle);
      apply_reset(1, 0, 8);
      accepted = stale_fills_accepted;
      stale_fill_id = 6'(rng.below(fill_entries));
      stale_fills_more = corrupt_once("stale_pair") ? 0 : 1;
      stale_fill_wanted = 1;
      wait_cycles(100);
      if (stale_fills_accepted - accepted != 2)
        fail($sformatf("%0d of 2 fills naming no waiting miss were accepted during the walk",
                       stale_fills_accepted - accepted));
      configure_random();
      check_totals("after the fills during the walk");
    endtask

    // Minimum-length resets at each cycle offset of a register write
    task run_reset_min();
      int result;
      longint unsigned write_accepted;
      bit [31:0] data;
      bit [31:0] inject_old;
      bit [31:0] inject_new;
      watchdog_cycles = 60000;
      exact = 0;
      arch_check = 1;
      set_backpressure(20);
      fill_delay_min = 2;
      fill_delay_max = 40;
      power_up(8);
      configure_random();
      build_pool(4, 1, 1);
      traffic_stop = 0;
      fork
        traffic_background();
      join_none
      wait_cycles(300);
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 8; offset++) begin
          bit core;
          bit axi;
          core = kind != 1;
          axi = kind != 0;
          $display("BENCH cycle %0d: %s reset of 8 cycles, %0d cycles into a register write", cycle,
                   kind == 0 ? "core" : kind == 1 ? "AXI4-Lite" : "both", offset);
          reg_read(REG_INJECT, inject_old);
          inject_new = {2'b0, 5'b0, 9'(rng.below(512)), 7'b0, 9'(rng.below(512))};
          if (inject_new == inject_old)
            inject_new[0] = ~inject_new[0];
          axi_accept_cycle = 0;
          fork
            axi_write(REG_INJECT, inject_new, 4'hf, result);
            begin
              master_edge();
              wait_cycles(offset);
              apply_reset(core, axi, 8);
            end
          join
          write_accepted = axi_accept_cycle;
          reg_read(REG_INJECT, data);
          if (core && !axi) begin
            if (result != AXI_OK)
              fail("a register write across a core reset did not complete with OKAY");
            if (write_accepted >= core_rise_cycle && data !== inject_new)
              fail($sformatf("INJECT reads %h after a write accepted in cycle %0d, behind the core reset (released in %0d), expected %h",
                             data, write_accepted, core_rise_cycle, inject_new));
            if (write_accepted < core_rise_cycle && data !== 0)
              fail($sformatf("INJECT reads %h after a write accepted in cycle %0d, before the core reset ended (%0d), expected 0",
                             data, write_accepted, core_rise_cycle));
          end
          else if (core && data !== 0)
            fail($sformatf("INJECT reads %h after both resets, expected 0", data));
          else if (!core && data !== inject_old && data !== inject_new)
            fail($sformatf("INJECT reads %h after the AXI4-Lite reset, expected %h or %h", data, inject_old, inject_new));
          if (core)
            configure_random();
          wait_cycles(int'(rng.range(50, 150)));
        end
      traffic_stop = 1;
      drain("end of minimum resets");
      readback_pool();
      check_totals("end of minimum resets");
    endtask

  endclass

  bench_sequences sequences;

  // Start the run

  initial begin
    string seed_text;
    errors = 0;
    judging = 0;
    corrupt_spent = 0;
    clock_started = 0;
    cycle = 0;
    div_clock = 0;
    div_phase = 1;
    rst_n = 1;
    rst_axi_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    mesh_req_valid = 0;
    mesh_req_data = '0;
    mesh_wdat_valid = 0;
    mesh_wdat_data = '0;
    mesh_wdat_be = '0;
    mesh_fill_valid = 0;
    mesh_fill_data = '0;
    mesh_fill_id = '0;
    mesh_rdat_ready = 0;
    mesh_miss_ready = 0;
    mesh_evict_ready = 0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    exact = 0;
    arch_check = 0;
    fill_entries = 16;
    rdat_stall = 0;
    evict_stall = 0;
    evict_hold_header = 0;
    evict_hold_last = 0;
    last_accept_cycle = 0;
    accept_spacing = 0;
    miss_stall = 0;
    random_stalls = 0;
    stall_left_rdat = 0;
    stall_left_evict = 0;
    fill_auto = 1;
    fill_delay_min = 2;
    fill_delay_max = 20;
    requests_accepted = 0;
    pause_after_next = 0;
    pause_left = 0;
    lookups_since_reset = 0;
    next_id = '0;
    wdat_owed = 0;
    ready_allowed = 0;
    read_seq = 0;
    rdat_beat = 0;
    rdat_id = '0;
    beats_received = 0;
    reads_completed = 0;
    last_latency = 0;
    fill_sending = 0;
    fill_beat = 0;
    fill_current = 0;
    stale_fill_wanted = 0;
    stale_fills_more = 0;
    stale_fill_id = '0;
    stale_fills_accepted = 0;
    fill_duplicates = 0;
    misses_seen = 0;
    fills_done = 0;
    evict_word = 0;
    evict_la = '0;
    evict_err = 0;
    evict_data = '0;
    evictions_seen = 0;
    axi_busy = 0;
    axi_accept_cycle = 0;
    background_stop = 0;
    traffic_stop = 0;
    core_rise_cycle = 0;
    rdat_wait = 0;
    miss_wait = 0;
    evict_wait = 0;
    bresp_wait = 0;
    rresp_wait = 0;
    core_reset_edges = 0;
    core_reset_master_edges = 0;
    axi_reset_master_edges = 0;
    last_edge_master = 0;
    axi_outputs_seen = '0;
    foreach (fills[i]) begin
      fills[i].busy = 0;
      fills[i].released = 0;
    end
    watchdog_cycles = 100000;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    lost_cycles_required = $test$plusargs("lost_cycles");
    lost_cycles_reported = 0;
    if (corrupt == "lost_bound") begin
      llc_lost_cycle_pkg::bound = 0;
      $display("BENCH cycle %0d: self-test corrupts lost_bound", cycle);
    end
    tracing = $value$plusargs("trace_line=%h", trace_line);
    trace_all = $test$plusargs("trace_all");
    tracing = tracing || trace_all;
    rng = new(seed);
    rng_source = new(seed + 101);
    rng_sink = new(seed + 202);
    rng_memory = new(seed + 303);
    rng_axi = new(seed + 404);
    model = new(16);
    sequences = new;
    sequences.set_backpressure(0);
    $display("BENCH test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    clock_started = 1;

    // Give both resets a falling edge before the first clk edge, so the synchronizers assert from any start state
    #(period_ns / 4.0);
    rst_n = 0;
    rst_axi_n = 0;

    case (test_name)
      "workload": sequences.run_workload();
      "random": sequences.run_random();
      "exact": sequences.run_exact();
      "ecc": sequences.run_ecc();
      "registers": sequences.run_registers();
      "pst_full": sequences.run_pst_full();
      "ordering": sequences.run_ordering();
      "reset_mid": sequences.run_reset_mid();
      "reset_min": sequences.run_reset_min();
      "capacity": sequences.run_capacity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
