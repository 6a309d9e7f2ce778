// Line 0's entries in one bank queue, by epoch, counted as they are pushed and popped
// and seen in the queue. The inputs are free within what the write merge and the ring
// accounting give a queue, which mutant_2_bound proves of them.
module mutant_2_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       push,
  input  logic [1:0][10:0] push_addr,
  input  logic [1:0][3:0]  push_member,
  input  logic [2:0]       push_store,
  input  logic             push_tag,
  input  logic             pop_request,
  input  logic             swap
);

  logic             pop;
  logic             head_valid;
  logic [10:0]      head_addr;
  logic [3:0]       head_member;
  logic [2:0]       head_store;
  logic             head_tag;
  logic [3:0]       free;
  logic [7:0]       held;

  txenc_ilv_wqueue u_queue (.*);

  assign pop = pop_request & head_valid;

  // Start from a reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Line 0's epoch tag, flipped at every swap as the ring accounting does
  logic tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 1'b0;
    end else if (swap) begin
      tag <= ~tag;
    end
  end

  logic line0;

  assign line0 = (push != 2'd0) && (push_addr[0][10:9] == 2'd0);

  // Pushes as the merge makes them: at most two, within the room, of one line, with
  // the line's tag
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assume (push != 2'd3);
    assume ({2'd0, push} <= free);
    assume (push_addr[1][10:9] == push_addr[0][10:9]);
    if (line0) begin
      assume (push_tag == tag);
    end
  end

  // Counts
  logic [3:0] old_count;
  logic [3:0] new_count;
  logic [3:0] old_seen;
  logic [3:0] new_seen;
  logic [7:0] live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_count <= '0;
      new_count <= '0;
    end else begin
      logic [3:0] pushed;
      logic popped_old;
      logic popped_new;
      pushed = line0 ? {2'd0, push} : 4'd0;
      popped_old = pop && head_addr[10:9] == 2'd0 && head_tag != tag;
      popped_new = pop && head_addr[10:9] == 2'd0 && head_tag == tag;
      if (swap) begin
        old_count <= new_count + pushed - {3'd0, popped_new};
        new_count <= '0;
      end else begin
        old_count <= old_count - {3'd0, popped_old};
        new_count <= new_count + pushed - {3'd0, popped_new};
      end
    end
  end

  always_comb begin
    old_seen = '0;
    new_seen = '0;
    for (int e = 0; e < 8; e++) begin
      live[e] = {1'b0, 3'(e) - u_queue.rd_ptr} < u_queue.count;
      if (live[e] && u_queue.entry_addr[e][10:9] == 2'd0) begin
        if (u_queue.entry_tag[e] == tag) begin
          new_seen = new_seen + 4'd1;
        end else begin
          old_seen = old_seen + 4'd1;
        end
      end
    end
  end

  // A swap comes only when no entry of the old epoch is left
  always_comb begin
    if (swap) begin
      assume (old_count == 4'd0);
    end
    assert (u_queue.count <= 4'd8);
    assert (u_queue.wr_ptr == u_queue.rd_ptr + u_queue.count[2:0]);
    assert (old_count == old_seen);
    assert (new_count == new_seen);
  end

endmodule
