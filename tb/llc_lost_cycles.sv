// Lost-cycle checker of the bank scheduler

module llc_lost_cycle_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] fill_request,
  input logic [3:0] hit_request,
  input logic [3:0] grant
);

  import llc_lost_cycle_pkg::*;

  int run [4];
  bit lost;

  initial begin
    attached = 1;
    foreach (run[b])
      run[b] = 0;
  end

  // Count the cycles running in which each bank's fill requests and a hit of another bank is granted
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      lost = rst_n === 1'b1 && fill_request[b] === 1'b1 && grant[b] === 1'b0 && |(grant & hit_request) === 1'b1;
      if (!lost) begin
        run[b] = 0;
      end else begin
        run[b]++;
        if (run[b] == 1)
          runs++;
        if (run[b] > longest) begin
          longest = run[b];
          longest_bank = b;
        end
        if (run[b] > window)
          window = run[b];
        lost_cycles: assert (run[b] <= bound)
          else if (run[b] == bound + 1)
            faults.push_back($sformatf("lost cycles: the bank %0d fill lost %0d cycles running to hits, beyond the bound of %0d",
                                       b, run[b], bound));
      end
    end
  end

endmodule

// Attach to the scheduler of the RTL
// A netlist has no llc_scheduler, so nothing is attached there, and the bench says so in its summary.
bind llc_scheduler llc_lost_cycle_check u_lost_cycles (
  .clk         (clk),
  .rst_n       (rst_n),
  .fill_request(fill_request),
  .hit_request (hit_request),
  .grant       (grant)
);
