// Mutant 28 against the RTL: the write merge and the four bank queues with the bank
// command's store slot register and the word write's store read, once from the RTL
// and once from the mutant, with the same free inputs. A queue pops only while it
// holds an entry.
module mutant_28_proof
  import txenc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   s2_valid,
  input  logic [1:0]             s2_line,
  input  logic [3:0]             s2_slot,
  input  logic [3:0][1:0]        s2_bank,
  input  logic [3:0][8:0]        s2_addr,
  input  logic [3:0][2:0]        s2_lane,
  input  logic [3:0][7:0]        s2_byte,
  input  logic [LINES-1:0]       running,
  input  logic [LINES-1:0]       tag,
  input  logic [3:0]             pop_request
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
  end

  mutant_28_side #(.MUTANT (1'b0)) u_rtl (.*);
  mutant_28_side #(.MUTANT (1'b1)) u_mutant (.*);

  // Slot renaming of the mutant: 0, 1, 2, 3, 4, 5, 6, 7 become 2, 1, 0, 3, 6, 5, 4, 7
  function automatic logic [2:0] renamed(logic [2:0] slot);
    return {slot[2], slot[1] ^ ~slot[0], slot[0]};
  endfunction

  // Registers without a reset power up as the renamed image of each other
  always_comb begin
    if (first_cycle) begin
      for (int s = 0; s < 8; s++) begin
        assume (u_mutant.g_merge.u_merge.store_lane[renamed(3'(s))] == u_rtl.g_merge.u_merge.store_lane[s]);
        assume (u_mutant.g_merge.u_merge.store_byte[renamed(3'(s))] == u_rtl.g_merge.u_merge.store_byte[s]);
      end
      for (int b = 0; b < 4; b++) begin
        assume (u_mutant.cmd_store[b] == renamed(u_rtl.cmd_store[b]));
        assume (u_mutant.queue_addr[b] == u_rtl.queue_addr[b]);
        assume (u_mutant.queue_member[b] == u_rtl.queue_member[b]);
        assume (u_mutant.queue_tag[b] == u_rtl.queue_tag[b]);
        for (int e = 0; e < 8; e++) begin
          assume (u_mutant.queue_store[b][e] == renamed(u_rtl.queue_store[b][e]));
        end
      end
    end
  end

  // Invariants: the mutant's state is the RTL's with the store slots renamed
  always_comb begin
    assert (u_mutant.g_merge.u_merge.store_slot == renamed(u_rtl.g_merge.u_merge.store_wr));
    for (int s = 0; s < 8; s++) begin
      assert (u_mutant.g_merge.u_merge.store_lane[renamed(3'(s))] == u_rtl.g_merge.u_merge.store_lane[s]);
      assert (u_mutant.g_merge.u_merge.store_byte[renamed(3'(s))] == u_rtl.g_merge.u_merge.store_byte[s]);
    end
    for (int b = 0; b < 4; b++) begin
      assert (u_mutant.cmd_store[b] == renamed(u_rtl.cmd_store[b]));
      assert (u_mutant.queue_wr_ptr[b] == u_rtl.queue_wr_ptr[b]);
      assert (u_mutant.queue_rd_ptr[b] == u_rtl.queue_rd_ptr[b]);
      assert (u_mutant.queue_count[b] == u_rtl.queue_count[b]);
      assert (u_mutant.queue_addr[b] == u_rtl.queue_addr[b]);
      assert (u_mutant.queue_member[b] == u_rtl.queue_member[b]);
      assert (u_mutant.queue_tag[b] == u_rtl.queue_tag[b]);
      for (int e = 0; e < 8; e++) begin
        assert (u_mutant.queue_store[b][e] == renamed(u_rtl.queue_store[b][e]));
      end
    end
  end

  // Every output of the cluster that the rest of the design reads
  always_comb begin
    assert (u_mutant.s2_take == u_rtl.s2_take);
    assert (u_mutant.s2_sent == u_rtl.s2_sent);
    assert (u_mutant.push == u_rtl.push);
    assert (u_mutant.push_addr == u_rtl.push_addr);
    assert (u_mutant.push_member == u_rtl.push_member);
    assert (u_mutant.push_tag == u_rtl.push_tag);
    assert (u_mutant.enq_valid == u_rtl.enq_valid);
    assert (u_mutant.enq_line == u_rtl.enq_line);
    assert (u_mutant.enq_bytes == u_rtl.enq_bytes);
    assert (u_mutant.enq_entries == u_rtl.enq_entries);
    assert (u_mutant.head_valid == u_rtl.head_valid);
    assert (u_mutant.head_addr == u_rtl.head_addr);
    assert (u_mutant.head_member == u_rtl.head_member);
    assert (u_mutant.head_tag == u_rtl.head_tag);
    assert (u_mutant.queue_free == u_rtl.queue_free);
    assert (u_mutant.cmd_lanes == u_rtl.cmd_lanes);
    assert (u_mutant.cmd_bytes == u_rtl.cmd_bytes);
  end

endmodule

// One side of the proof: the write merge and bank queues as wired in the interleaver,
// the bank command's store slot register and the word write's store read
module mutant_28_side
  import txenc_pkg::*;
#(
  parameter bit MUTANT = 1'b0
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s2_valid,
  input  logic [1:0]             s2_line,
  input  logic [3:0]             s2_slot,
  input  logic [3:0][1:0]        s2_bank,
  input  logic [3:0][8:0]        s2_addr,
  input  logic [3:0][2:0]        s2_lane,
  input  logic [3:0][7:0]        s2_byte,
  input  logic [LINES-1:0]       running,
  input  logic [LINES-1:0]       tag,
  input  logic [3:0]             pop_request
);

  logic                   s2_take;
  logic [3:0]             s2_sent;
  logic [3:0][1:0]        push;
  logic [3:0][1:0][10:0]  push_addr;
  logic [3:0][1:0][3:0]   push_member;
  logic [2:0]             push_store;
  logic                   push_tag;
  logic [7:0][3:0][2:0]   store_lane;
  logic [7:0][3:0][7:0]   store_byte;
  logic                   enq_valid;
  logic [1:0]             enq_line;
  logic [2:0]             enq_bytes;
  logic [2:0]             enq_entries;
  logic [3:0]             pop;
  logic [3:0]             head_valid;
  logic [3:0][10:0]       head_addr;
  logic [3:0][3:0]        head_member;
  logic [3:0][2:0]        head_store;
  logic [3:0]             head_tag;
  logic [3:0][3:0]        queue_free;
  logic [3:0][7:0]        queue_held;
  logic [3:0][2:0]        cmd_store;
  logic [3:0][3:0][2:0]   cmd_lanes;
  logic [3:0][3:0][7:0]   cmd_bytes;

  if (MUTANT) begin : g_merge
    txenc_ilv_wmerge_mutant u_merge (.*);
  end else begin : g_merge
    txenc_ilv_wmerge u_merge (.*);
  end

  // Queue state for the invariants
  logic [3:0][2:0]        queue_wr_ptr;
  logic [3:0][2:0]        queue_rd_ptr;
  logic [3:0][3:0]        queue_count;
  logic [3:0][7:0][10:0]  queue_addr;
  logic [3:0][7:0][3:0]   queue_member;
  logic [3:0][7:0][2:0]   queue_store;
  logic [3:0][7:0]        queue_tag;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    txenc_ilv_wqueue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (push[b]),
      .push_addr   (push_addr[b]),
      .push_member (push_member[b]),
      .push_store  (push_store),
      .push_tag    (push_tag),
      .pop         (pop[b]),
      .head_valid  (head_valid[b]),
      .head_addr   (head_addr[b]),
      .head_member (head_member[b]),
      .head_store  (head_store[b]),
      .head_tag    (head_tag[b]),
      .free        (queue_free[b]),
      .held        (queue_held[b])
    );
    assign pop[b] = pop_request[b] & head_valid[b];
    assign queue_wr_ptr[b] = u_queue.wr_ptr;
    assign queue_rd_ptr[b] = u_queue.rd_ptr;
    assign queue_count[b] = u_queue.count;
    for (genvar e = 0; e < 8; e++) begin : g_entry
      assign queue_addr[b][e] = u_queue.entry_addr[e];
      assign queue_member[b][e] = u_queue.entry_member[e];
      assign queue_store[b][e] = u_queue.entry_store[e];
      assign queue_tag[b][e] = u_queue.entry_tag[e];
    end
  end

  // Bank command's store slot, as the read scheduler registers it
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pop[b] && running[head_addr[b][10:9]]) begin
        cmd_store[b] <= head_store[b];
      end
    end
  end

  // Word write's store read, as in the interleaver
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign cmd_lanes[b] = store_lane[cmd_store[b]];
    assign cmd_bytes[b] = store_byte[cmd_store[b]];
  end

endmodule
