module csi_pursuit_argmax #(
  parameter int ENTRIES = 4,
  parameter int WIDTH = 21,
  parameter int TAG_WIDTH = 5
) (
  input  logic [ENTRIES-1:0][WIDTH-1:0]     value,
  input  logic [ENTRIES-1:0][TAG_WIDTH-1:0] tag,
  output logic [ENTRIES-1:0]                winner,
  output logic [WIDTH-1:0]                  best_value,
  output logic [TAG_WIDTH-1:0]              best_tag
);

  // every pair is compared at once, which costs one compare a level. The lower entry wins a tie,
  // giving the lowest point, kind and index without carrying them into the compare.
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;

  always_comb begin
    ahead = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = i + 1; k < ENTRIES; k++) begin
        ahead[i][k] = value[i] >= value[k];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = 1'b1;
      for (int k = 0; k < i; k++) begin
        winner[i] = winner[i] & ~ahead[k][i];
      end
      for (int k = i + 1; k < ENTRIES; k++) begin
        winner[i] = winner[i] & ahead[i][k];
      end
    end
  end

  // one-hot select
  always_comb begin
    best_value = '0;
    best_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      best_value = best_value | ({WIDTH{winner[i]}} & value[i]);
      best_tag = best_tag | ({TAG_WIDTH{winner[i]}} & tag[i]);
    end
  end

endmodule
