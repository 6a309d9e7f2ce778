// Mutant 2 against the RTL: the ring accounting and the mutant's copy of it with the
// same free inputs, where line 0's new bytes at a swap stay below 256 as
// mutant_2_bound proves of the RTL
module mutant_2_proof
  import txenc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LINES-1:0]       running,
  input  logic                   init_valid,
  input  logic [1:0]             init_line,
  input  logic [14:0]            init_p0,
  input  logic [15:0]            init_slack,
  input  logic                   take_valid,
  input  logic [1:0]             take_line,
  input  logic [2:0]             take_bytes,
  input  logic                   enq_valid,
  input  logic [1:0]             enq_line,
  input  logic [2:0]             enq_bytes,
  input  logic [2:0]             enq_entries,
  input  logic [3:0]             pop,
  input  logic [3:0][1:0]        pop_line,
  input  logic [3:0]             pop_tag,
  input  logic                   rd_valid,
  input  logic [1:0]             rd_line,
  input  logic [4:0]             rd_bytes
);

  logic [LINES-1:0][15:0] avail;
  logic [LINES-1:0]       tag;
  logic [LINES-1:0]       ring_ok;
  logic [LINES-1:0]       drained;
  logic [LINES-1:0][15:0] mutant_avail;
  logic [LINES-1:0]       mutant_tag;
  logic [LINES-1:0]       mutant_ring_ok;
  logic [LINES-1:0]       mutant_drained;

  txenc_ilv_flow u_rtl (.*);

  txenc_ilv_flow_mutant u_mutant (
    .avail   (mutant_avail),
    .tag     (mutant_tag),
    .ring_ok (mutant_ring_ok),
    .drained (mutant_drained),
    .*
  );

  // Start from a reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (u_rtl.old_entries[0] == 6'd0) begin
      assume ({1'b0, u_rtl.new_bytes[0]} + ((enq_valid && enq_line == 2'd0) ? {7'd0, enq_bytes} : 10'd0) <= 10'd255);
    end
  end

  // Outputs and registers alike
  always_comb begin
    assert (mutant_avail == avail);
    assert (mutant_tag == tag);
    assert (mutant_ring_ok == ring_ok);
    assert (mutant_drained == drained);
    assert (u_mutant.slack == u_rtl.slack);
    assert (u_mutant.old_entries == u_rtl.old_entries);
    assert (u_mutant.new_entries == u_rtl.new_entries);
    assert (u_mutant.old_bytes == u_rtl.old_bytes);
    assert (u_mutant.new_bytes == u_rtl.new_bytes);
  end

endmodule
