// ============================================================================
// icache_plru.sv : tree pseudo-LRU state of one cache bank
// ============================================================================
module icache_plru (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] set_index,
  input  logic       touch,
  input  logic [1:0] touch_way,
  output logic [3:0] victim_way
);

  // One tree per set: root picks a pair, left and right pick a way in it
  logic [63:0] root_bits;
  logic [63:0] left_bits;
  logic [63:0] right_bits;

  logic       root;
  logic       left;
  logic       right;
  logic       touch_delayed;
  logic [1:0] touch_way_delayed;

  assign root = root_bits[set_index];
  assign left = left_bits[set_index];
  assign right = right_bits[set_index];

  // The set read and the update are each registered to keep the set decoder
  // out of the compare cycle and off the bank's state flops. Both are safe
  // because a set is read again only several cycles after its last touch.
  always_ff @(posedge clk) begin
    victim_way[0] <= ~root & ~left;
    victim_way[1] <= ~root & left;
    victim_way[2] <= root & ~right;
    victim_way[3] <= root & right;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      touch_delayed <= 1'b0;
    end else begin
      touch_delayed <= touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_way_delayed <= touch_way;
  end

  // Point every node on the path away from the touched way
  always_ff @(posedge clk) begin
    if (reset) begin
      root_bits <= '0;
      left_bits <= '0;
      right_bits <= '0;
    end else if (touch_delayed) begin
      root_bits[set_index] <= ~touch_way_delayed[1];
      if (touch_way_delayed[1]) begin
        right_bits[set_index] <= ~touch_way_delayed[0];
      end else begin
        left_bits[set_index] <= ~touch_way_delayed[0];
      end
    end
  end

endmodule
