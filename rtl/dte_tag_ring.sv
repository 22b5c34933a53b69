// =============================================================================
// dte_tag_ring.sv
// Tag ring with per-tag state and head window
// =============================================================================

module dte_tag_ring (
  input  logic       clk,
  input  logic       reset,

  input  logic       alloc_valid,
  input  logic [2:0] alloc_count,
  input  logic       alloc_list,
  input  logic       alloc_empty,
  input  logic [5:0] alloc_slot,
  output logic [8:0] ring_tail,
  output logic [8:0] ring_used,

  input  logic [7:0] lookup_tag,
  output logic       lookup_outstanding,
  output logic       lookup_list,
  output logic [5:0] lookup_slot,
  input  logic       cpl_take,

  output logic [8:0] head_pos,
  output logic [7:0] head_next,
  output logic [1:0] head_valid,
  output logic [1:0] head_done,
  output logic [1:0] head_list,
  output logic [1:0] head_empty,
  input  logic [1:0] pass_count
);

  localparam int TAGS = 256;

  // -----------------------------------------------------------------------------
  // Allocation and take decode
  // -----------------------------------------------------------------------------

  logic [2:0]      alloc_amount;
  logic [7:0]      tail_tag;
  logic [TAGS-1:0] tail_select;
  logic [TAGS-1:0] alloc_hit;
  logic [TAGS-1:0] take_hit;

  assign alloc_amount = alloc_valid ? alloc_count : 3'd0;
  assign tail_tag     = ring_tail[7:0];

  always_comb begin
    tail_select = '0;
    tail_select[tail_tag] = 1'b1;
  end

  // A request takes up to four tags from the tail, so tag t is written when the
  // tail sits at t, t-1, t-2 or t-3 and the count reaches it.
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_decode
    assign alloc_hit[tag] = alloc_valid && (tail_select[tag]
                                         || (alloc_count > 3'd1 && tail_select[(tag + TAGS - 1) % TAGS])
                                         || (alloc_count > 3'd2 && tail_select[(tag + TAGS - 2) % TAGS])
                                         || (alloc_count > 3'd3 && tail_select[(tag + TAGS - 3) % TAGS]));
    assign take_hit[tag] = cpl_take && lookup_tag == 8'(tag);
  end

  // -----------------------------------------------------------------------------
  // Per-tag state
  // -----------------------------------------------------------------------------

  logic [TAGS-1:0] outstanding;
  logic [TAGS-1:0] done;
  logic [TAGS-1:0] list;
  logic [TAGS-1:0] empty;
  logic [5:0]      dq_slot [TAGS];

  // Only the outstanding flag is reset. The other fields are written at
  // allocation, and the reorder buffer ignores them while a slot is free.
  // A take marks the tag done only if it was outstanding, so a dropped
  // completion leaves the flags as they were.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (reset) begin
        outstanding[tag] <= 1'b0;
      end else if (alloc_hit[tag]) begin
        outstanding[tag] <= !alloc_empty;
      end else if (take_hit[tag]) begin
        outstanding[tag] <= 1'b0;
      end

      if (alloc_hit[tag]) begin
        done[tag] <= alloc_empty;
      end else if (take_hit[tag] && outstanding[tag]) begin
        done[tag] <= 1'b1;
      end

      if (alloc_hit[tag]) begin
        list[tag]    <= alloc_list;
        empty[tag]   <= alloc_empty;
        dq_slot[tag] <= alloc_slot;
      end
    end
  end

  assign lookup_outstanding = outstanding[lookup_tag];
  assign lookup_list        = list[lookup_tag];
  assign lookup_slot        = dq_slot[lookup_tag];

  // -----------------------------------------------------------------------------
  // Head window
  // -----------------------------------------------------------------------------

  // The flags of the head and head+1 are held in registers, so the pass
  // decision in the reorder buffer starts from flops. Their next values are
  // taken from head+0 to head+3, including this cycle's take and allocation.
  // A take may set done on a free slot. That flag is never used, because the
  // slot's allocation writes it again before the slot becomes valid.
  logic [3:1][7:0] later_tag;
  logic [3:0][7:0] slot_tag;
  logic [1:0]      window_done;
  logic [1:0]      window_list;
  logic [1:0]      window_empty;
  logic [3:0]      next_done;
  logic [3:0]      next_list;
  logic [3:0]      next_empty;
  logic [3:0]      slot_alloc;
  logic [3:0]      slot_take;

  assign slot_tag[0]   = head_pos[7:0];
  assign slot_tag[3:1] = later_tag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_alloc[k] = alloc_valid && 8'(slot_tag[k] - tail_tag) < {5'd0, alloc_count};
      slot_take[k]  = cpl_take && lookup_tag == slot_tag[k];

      if (k < 2) begin
        next_done[k]  = window_done[k];
        next_list[k]  = window_list[k];
        next_empty[k] = window_empty[k];
      end else begin
        next_done[k]  = done[slot_tag[k]];
        next_list[k]  = list[slot_tag[k]];
        next_empty[k] = empty[slot_tag[k]];
      end

      if (slot_alloc[k]) begin
        next_done[k]  = alloc_empty;
        next_list[k]  = alloc_list;
        next_empty[k] = alloc_empty;
      end else if (slot_take[k]) begin
        next_done[k]  = 1'b1;
      end
    end
  end

  // Slot valid flags follow the allocated count, from the count after this
  // cycle's allocation, so the late pass count only picks between them.
  logic [9:0] used_after_alloc;
  logic [4:1] used_at_least;
  logic [1:0] window_valid;

  assign used_after_alloc = 10'(ring_used) + 10'(alloc_amount);

  for (genvar count = 1; count < 5; count++) begin : g_used
    assign used_at_least[count] = used_after_alloc >= 10'(count);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
    end else begin
      window_valid[0] <= used_at_least[3'(pass_count) + 3'd1];
      window_valid[1] <= used_at_least[3'(pass_count) + 3'd2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_done  <= '0;
      window_list  <= '0;
      window_empty <= '0;
    end else begin
      window_done[0]  <= next_done[pass_count];
      window_done[1]  <= next_done[pass_count + 2'd1];
      window_list[0]  <= next_list[pass_count];
      window_list[1]  <= next_list[pass_count + 2'd1];
      window_empty[0] <= next_empty[pass_count];
      window_empty[1] <= next_empty[pass_count + 2'd1];
    end
  end

  assign head_next  = later_tag[1];
  assign head_valid = window_valid;
  assign head_done  = window_done;
  assign head_list  = window_list;
  assign head_empty = window_empty;

  // -----------------------------------------------------------------------------
  // Ring pointers
  // -----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_tail    <= '0;
      ring_used    <= '0;
      head_pos     <= '0;
      later_tag[1] <= 8'd1;
      later_tag[2] <= 8'd2;
      later_tag[3] <= 8'd3;
    end else begin
      ring_tail    <= ring_tail + 9'(alloc_amount);
      ring_used    <= ring_used + 9'(alloc_amount) - 9'(pass_count);
      head_pos     <= head_pos + 9'(pass_count);
      later_tag[1] <= later_tag[1] + 8'(pass_count);
      later_tag[2] <= later_tag[2] + 8'(pass_count);
      later_tag[3] <= later_tag[3] + 8'(pass_count);
    end
  end

  // -----------------------------------------------------------------------------
  // Assertions
  // -----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (pass_count != 2'd3);
      assert (9'(pass_count) <= ring_used);
      assert (!alloc_valid || (alloc_count != 3'd0 && alloc_count <= 3'd4));
      assert (10'(ring_used) + 10'(alloc_amount) <= 10'd256);
      assert (head_valid[0] == (ring_used != 9'd0));
      assert (head_valid[1] == (ring_used > 9'd1));
    end
  end

endmodule
