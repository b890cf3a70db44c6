module update_slots
  import binner_pkg::*;
(
  input  logic [7:0]   active,
  input  logic [7:0]   slot,
  input  logic [239:0] tail,
  input  logic [7:0]   crossing,
  input  logic [191:0] prim,
  input  logic [7:0]   flush,

  input  logic         resume_write,
  input  logic [2:0]   pointer_count,
  input  logic [1:0]   reserved,
  input  logic [23:0]  pointer_head,
  input  logic [23:0]  pointer_next,
  output logic [1:0]   pointer_ok,
  output logic [23:0]  pointer0,
  output logic [23:0]  pointer1,
  output logic [1:0]   pointer_pops,

  output logic [3:0]   entry_valid,
  output logic [223:0] entries
);

  logic [7:0]  select [2];
  logic        slot_active [2];
  logic        slot_crossing [2];
  logic        slot_flush [2];
  logic [29:0] slot_tail [2];
  logic [23:0] slot_prim [2];
  logic [23:0] slot_pointer [2];
  logic        take [2];
  logic [2:0]  available;

  assign select[0] = active & ~slot;
  assign select[1] = active & slot;

  // one update per slot
  for (genvar index = 0; index < 2; index++) begin : g_slot
    always_comb begin
      slot_tail[index] = '0;
      slot_prim[index] = '0;
      slot_flush[index] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        slot_tail[index] = slot_tail[index] | ({30{select[index][bank]}} & tail[30*bank +: 30]);
        slot_prim[index] = slot_prim[index] | ({24{select[index][bank]}} & prim[24*bank +: 24]);
        slot_flush[index] = slot_flush[index] | (select[index][bank] & flush[bank]);
      end
    end

    assign slot_active[index] = |select[index];
    assign slot_crossing[index] = |(select[index] & crossing);
  end

  // free chunks
  // a resumed update writes alone from slot 0 with a pointer set aside for it.
  // slot 1 crosses only while two pointers are free, which keeps its grant off
  // the slot 0 path
  assign available = pointer_count - reserved;
  assign pointer_ok[0] = resume_write || available != 3'd0;
  assign pointer_ok[1] = available >= 3'd2;
  assign take[0] = slot_crossing[0] && pointer_ok[0];
  assign take[1] = slot_crossing[1] && pointer_ok[1];

  assign pointer0 = pointer_head;
  assign pointer1 = take[0] ? pointer_next : pointer_head;
  assign slot_pointer[0] = pointer0;
  assign slot_pointer[1] = pointer1;
  assign pointer_pops = take[0] + take[1];

  // entries
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic [29:0] address;
    logic [1:0]  kind;
    logic [23:0] value;

    assign address = take[index] ? {slot_pointer[index], 6'd0} : slot_tail[index];
    assign kind = slot_flush[index] ? KIND_END : KIND_PRIMITIVE;
    assign value = slot_flush[index] ? 24'd0 : slot_prim[index];

    assign entry_valid[2*index] = slot_active[index] && (slot_flush[index] || !slot_crossing[index] || pointer_ok[index]);
    assign entry_valid[2*index+1] = take[index];
    assign entries[112*index +: 56] = {kind, value, address};
    assign entries[112*index+56 +: 56] = {KIND_LINK, slot_pointer[index], slot_tail[index][29:6], 6'(CHUNK_LAST_SLOT)};
  end

endmodule
