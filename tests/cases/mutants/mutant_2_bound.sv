// Bound on line 0's new bytes at an epoch swap, in the RTL's write merge, bank queues
// and ring accounting, with every input of the cluster free. Each take uses the next
// of the eight store slots, and only a slot that no queue entry names, so by the
// eighth take after a swap every entry of the old epoch has left and the next swap
// comes. The queue counts of mutant_2_queue are taken as given here.
module mutant_2_bound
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
  input  logic [3:0]             pop_request,

  input  logic                   init_valid,
  input  logic [1:0]             init_line,
  input  logic [14:0]            init_p0,
  input  logic [15:0]            init_slack,
  input  logic                   take_valid,
  input  logic [1:0]             take_line,
  input  logic [2:0]             take_bytes,
  input  logic                   rd_valid,
  input  logic [1:0]             rd_line,
  input  logic [4:0]             rd_bytes
);

  // Write merge and queues, as wired in the interleaver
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
  logic [3:0][1:0]        pop_line;
  logic [LINES-1:0]       tag;

  txenc_ilv_wmerge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .s2_valid    (s2_valid),
    .s2_line     (s2_line),
    .s2_slot     (s2_slot),
    .s2_bank     (s2_bank),
    .s2_addr     (s2_addr),
    .s2_lane     (s2_lane),
    .s2_byte     (s2_byte),
    .s2_take     (s2_take),
    .s2_sent     (s2_sent),
    .running     (running),
    .tag         (tag),
    .queue_free  (queue_free),
    .queue_held  (queue_held),
    .push        (push),
    .push_addr   (push_addr),
    .push_member (push_member),
    .push_store  (push_store),
    .push_tag    (push_tag),
    .store_lane  (store_lane),
    .store_byte  (store_byte),
    .enq_valid   (enq_valid),
    .enq_line    (enq_line),
    .enq_bytes   (enq_bytes),
    .enq_entries (enq_entries)
  );

  // Queue state for the invariants
  logic [3:0][2:0]        queue_rd_ptr;
  logic [3:0][2:0]        queue_wr_ptr;
  logic [3:0][3:0]        queue_count;
  logic [3:0][7:0][10:0]  queue_addr;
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
    assign pop_line[b] = head_addr[b][10:9];
    assign queue_rd_ptr[b] = u_queue.rd_ptr;
    assign queue_wr_ptr[b] = u_queue.wr_ptr;
    assign queue_count[b] = u_queue.count;
    for (genvar e = 0; e < 8; e++) begin : g_entry
      assign queue_addr[b][e] = u_queue.entry_addr[e];
      assign queue_store[b][e] = u_queue.entry_store[e];
      assign queue_tag[b][e] = u_queue.entry_tag[e];
    end
  end

  // Ring accounting
  logic [LINES-1:0][15:0] avail;
  logic [LINES-1:0]       ring_ok;
  logic [LINES-1:0]       drained;

  txenc_ilv_flow u_flow (
    .clk         (clk),
    .rst_n       (rst_n),
    .running     (running),
    .init_valid  (init_valid),
    .init_line   (init_line),
    .init_p0     (init_p0),
    .init_slack  (init_slack),
    .take_valid  (take_valid),
    .take_line   (take_line),
    .take_bytes  (take_bytes),
    .enq_valid   (enq_valid),
    .enq_line    (enq_line),
    .enq_bytes   (enq_bytes),
    .enq_entries (enq_entries),
    .pop         (pop),
    .pop_line    (pop_line),
    .pop_tag     (head_tag),
    .rd_valid    (rd_valid),
    .rd_line     (rd_line),
    .rd_bytes    (rd_bytes),
    .avail       (avail),
    .tag         (tag),
    .ring_ok     (ring_ok),
    .drained     (drained)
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

  // Takes of any line since line 0's last epoch swap
  logic [3:0] since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
    end else if (u_flow.old_entries[0] == 6'd0) begin
      since <= '0;
    end else if (enq_valid) begin
      since <= since + 4'd1;
    end
  end

  // Line 0's entries by queue and epoch, counted as they are pushed and popped, and
  // seen in the queue contents
  logic [3:0][7:0] live;
  logic [3:0][3:0] old_count;
  logic [3:0][3:0] new_count;
  logic [3:0][3:0] old_seen;
  logic [3:0][3:0] new_seen;
  logic            swap;

  assign swap = (u_flow.old_entries[0] == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_count <= '0;
      new_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic [3:0] pushed;
        logic popped_old;
        logic popped_new;
        pushed = (enq_valid && enq_line == 2'd0) ? {2'd0, push[b]} : 4'd0;
        popped_old = pop[b] && pop_line[b] == 2'd0 && head_tag[b] != tag[0];
        popped_new = pop[b] && pop_line[b] == 2'd0 && head_tag[b] == tag[0];
        if (swap) begin
          old_count[b] <= new_count[b] + pushed - {3'd0, popped_new};
          new_count[b] <= '0;
        end else begin
          old_count[b] <= old_count[b] - {3'd0, popped_old};
          new_count[b] <= new_count[b] + pushed - {3'd0, popped_new};
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      old_seen[b] = '0;
      new_seen[b] = '0;
      for (int e = 0; e < 8; e++) begin
        live[b][e] = {1'b0, 3'(e) - queue_rd_ptr[b]} < queue_count[b];
        if (live[b][e] && queue_addr[b][e][10:9] == 2'd0) begin
          if (queue_tag[b][e] == tag[0]) begin
            new_seen[b] = new_seen[b] + 4'd1;
          end else begin
            old_seen[b] = old_seen[b] + 4'd1;
          end
        end
      end
    end
  end

  // What mutant_2_queue proves of each queue
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      assume (queue_count[b] <= 4'd8);
      assume (queue_wr_ptr[b] == queue_rd_ptr[b] + queue_count[b][2:0]);
      assume (old_count[b] == old_seen[b]);
      assume (new_count[b] == new_seen[b]);
    end
  end

  // and what it takes from its inputs
  logic shadow_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_tag <= 1'b0;
    end else if (swap) begin
      shadow_tag <= ~shadow_tag;
    end
  end

  always_comb begin
    assert (shadow_tag == tag[0]);
    for (int b = 0; b < 4; b++) begin
      assert ({2'd0, push[b]} <= queue_free[b]);
      assert (push[b] != 2'd3);
      assert (push_addr[b][1][10:9] == push_addr[b][0][10:9]);
      if (push[b] != 2'd0 && push_addr[b][0][10:9] == 2'd0) begin
        assert (push_tag == tag[0]);
        assert (enq_valid && enq_line == 2'd0);
      end
      if (enq_valid && enq_line == 2'd0 && push[b] != 2'd0) begin
        assert (push_addr[b][0][10:9] == 2'd0);
      end
      if (swap) begin
        assert (old_count[b] == 4'd0);
      end
    end
  end

  // Line 0's invariants: the epoch counters count the live entries, an old entry names
  // a slot that no take since the swap has used, so at most seven takes follow a swap
  // before the next one, and the new bytes stay at 28 or below
  always_comb begin
    assert (u_flow.old_entries[0] == {2'd0, old_count[0]} + {2'd0, old_count[1]} + {2'd0, old_count[2]} + {2'd0, old_count[3]});
    assert (u_flow.new_entries[0] == {2'd0, new_count[0]} + {2'd0, new_count[1]} + {2'd0, new_count[2]} + {2'd0, new_count[3]});
    assert (since <= 4'd7);
    assert ({5'd0, u_flow.new_bytes[0]} <= {6'd0, since, 2'd0});
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 8; e++) begin
        if (live[b][e] && queue_addr[b][e][10:9] == 2'd0 && queue_tag[b][e] != tag[0]) begin
          assert ({1'b0, queue_store[b][e] - u_merge.store_wr} <= 4'd7 - since);
        end
      end
    end
  end

  // The sum that the mutant cuts to eight bits stays at 32 or below
  always_comb begin
    if (u_flow.old_entries[0] == 6'd0) begin
      assert ({1'b0, u_flow.new_bytes[0]} + ((enq_valid && enq_line == 2'd0) ? {7'd0, enq_bytes} : 10'd0) <= 10'd32);
    end
  end

endmodule
