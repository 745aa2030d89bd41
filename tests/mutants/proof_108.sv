// Mutant 108 writes the first port of a point to free_slot_next, a slot that the previous point's ranking
// left, instead of slot 0. Every later slot of the point is that slot plus one or a slot that the ranking
// frees, so the point only moves by one offset within its raw buffer, and its point token names the moved
// slots. proofs.sh proves on csi_ingest, with all its inputs free, that the slots as the mutant forms them
// are the original's plus the offset of the point's first raw write, at every raw write and in every point
// token of the queue. A slot feeds no control, and the raw buffer and the projection use it only as the
// upper bits of a row address, so the rows that the projection reads hold the same data.
//
// Each slot register of the mutant carries its difference to the original's as a tag. The other terms of
// proof_assert tie the tags to the point being taken, and are proved with it because they make it
// inductive.
module proof_108_check #(
  parameter int CANDIDATES = 12
) (
  input logic                            clk,
  input logic                            rst,
  input logic                            scan_en,
  input logic                            gated_clk,
  input logic                            take,
  input logic                            report_open,
  input logic [1:0]                      point,
  input logic [4:0]                      port,
  input logic [3:0]                      subband,
  input logic [3:0]                      raw_write,
  input logic                            stage_valid,
  input logic                            stage_write,
  input logic                            stage_point_token,
  input logic [1:0]                      stage_point,
  input logic [4:0]                      stage_port,
  input logic [3:0]                      stage_subband,
  input logic [3:0]                      stage_slot,
  input logic                            rank_valid,
  input logic                            rank_write,
  input logic                            rank_point_token,
  input logic [1:0]                      rank_point,
  input logic [4:0]                      rank_port,
  input logic [3:0]                      rank_subband,
  input logic [3:0]                      rank_slot,
  input logic [3:0]                      free_slot,
  input logic [3:0]                      weak_slot,
  input logic [CANDIDATES-1:0][3:0]      list_slots,
  input logic                            decide,
  input logic                            filling,
  input logic                            keep,
  input logic [3:0]                      remove_index,
  input logic                            scan_active,
  input logic [3:0]                      scan_index,
  input logic                            scan_weaker,
  input logic                            final_point,
  input logic                            final_end,
  input logic                            token_pop,
  input logic [1:0]                      token_kept,
  input logic [1:0]                      token_count,
  input logic [2:0]                      queue_ends,
  input logic [2:0][CANDIDATES-1:0][3:0] queue_slots
);
  localparam int TOKENS = 3;

  (* keep *) logic reset_seen = 1'b0;
  (* keep *) logic at_start = 1'b1;
  (* keep *) logic proof_assume;
  (* keep *) logic proof_assert;

  // slot logic of csi_ingest as mutant 108 has it
  logic [3:0]                 moved_free;
  logic [3:0]                 moved_free_next;
  logic [3:0]                 moved_stage_slot;
  logic [3:0]                 moved_rank;
  logic [3:0]                 moved_weak;
  logic [3:0]                 moved_list [CANDIDATES];
  logic [CANDIDATES-1:0][3:0] moved_point_slots;
  logic [CANDIDATES-1:0][3:0] moved_queue [TOKENS];

  // differences to the original's slots
  logic [3:0] free_tag;
  logic [3:0] stage_tag;
  logic [3:0] rank_tag;
  logic [3:0] weak_tag;
  logic [3:0] list_tag [CANDIDATES];
  logic [3:0] queue_tag [TOKENS];

  // offset of the point being taken, and of the point whose token is being formed
  logic [3:0] current;
  logic [3:0] token_offset;
  logic       first_write;

  // beats taken since the reset, and the list and search of the point being taken
  logic       stage_known;
  logic       rank_known;
  logic [5:0] ranked;
  logic [3:0] list_count;
  logic       scan_current;
  logic       weak_loaded;

  logic tags_held;
  logic queue_held;
  logic known_held;
  logic point_token_held;
  logic take_held;
  logic stage_held;
  logic rank_held;
  logic free_held;
  logic free_tag_held;
  logic weak_held;
  logic list_held;
  logic write_held;
  logic token_held;

  always_ff @(posedge clk) begin
    at_start <= 1'b0;
    if (rst)
      reset_seen <= 1'b1;
  end

  always_comb begin
    moved_free_next = moved_free;
    if (decide) begin
      if (filling)
        moved_free_next = moved_rank + 4'd1;
      else if (keep)
        moved_free_next = moved_weak;
      else
        moved_free_next = moved_rank;
    end
  end

  assign moved_stage_slot = moved_free_next;
  assign stage_tag = moved_stage_slot - stage_slot;
  assign first_write = |raw_write && stage_port == 5'd0 && stage_subband == 4'd0;

  always_comb
    for (int j = 0; j < CANDIDATES; j++)
      moved_point_slots[j] = moved_list[j];

  always_ff @(posedge gated_clk) begin
    moved_free <= moved_free_next;
    if (stage_valid) begin
      moved_rank <= moved_stage_slot;
      rank_tag <= stage_tag;
    end
    if (decide & keep) begin
      for (int i = 0; i < CANDIDATES - 1; i++) begin
        if (4'(i) >= remove_index) begin
          moved_list[i] <= moved_list[i+1];
          list_tag[i] <= list_tag[i+1];
        end
      end
      moved_list[CANDIDATES-1] <= moved_rank;
      list_tag[CANDIDATES-1] <= rank_tag;
    end
    if (scan_active && scan_weaker) begin
      moved_weak <= moved_list[scan_index];
      weak_tag <= list_tag[scan_index];
    end
    if (decide) begin
      if (filling)
        free_tag <= rank_tag;
      else if (keep)
        free_tag <= weak_tag;
      else
        free_tag <= rank_tag;
    end
    if (first_write)
      current <= stage_tag;
    if (rank_valid && rank_point_token)
      token_offset <= current;
  end

  // token queue
  always_ff @(posedge gated_clk) begin
    if (token_pop) begin
      for (int i = 0; i < TOKENS - 1; i++) begin
        moved_queue[i] <= moved_queue[i+1];
        queue_tag[i] <= queue_tag[i+1];
      end
    end
    if (final_point) begin
      moved_queue[token_kept] <= moved_point_slots;
      queue_tag[token_kept] <= token_offset;
    end
    if (final_end)
      moved_queue[token_kept + 2'(final_point)] <= '0;
  end

  // list and search of the point being taken
  assign ranked = 6'(rank_port) + 6'(rank_write && rank_subband == 4'd15 && !rank_valid);

  always_ff @(posedge gated_clk) begin
    if (rst || first_write) begin
      list_count <= '0;
      scan_current <= 1'b0;
      weak_loaded <= 1'b0;
    end else begin
      if (decide && keep && list_count < 4'(CANDIDATES))
        list_count <= list_count + 4'd1;
      if (decide && keep && rank_port >= 5'(CANDIDATES - 1) && rank_port != 5'd31)
        scan_current <= 1'b1;
      if (scan_active && scan_current && scan_index == 4'd0)
        weak_loaded <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_known <= 1'b0;
      rank_known <= 1'b0;
    end else begin
      stage_known <= stage_known | take;
      rank_known <= rank_known | stage_valid;
    end
  end

  // tags
  always_comb begin
    tags_held = moved_free == free_slot + free_tag && moved_rank == rank_slot + rank_tag &&
                moved_weak == weak_slot + weak_tag;
    for (int j = 0; j < CANDIDATES; j++)
      tags_held &= moved_list[j] == list_slots[j] + list_tag[j];
  end

  always_comb begin
    queue_held = 1'b1;
    for (int i = 0; i < TOKENS; i++)
      if (2'(i) < token_count && !queue_ends[i])
        for (int j = 0; j < CANDIDATES; j++)
          queue_held &= moved_queue[i][j] == queue_slots[i][j] + queue_tag[i];
  end

  // beats taken since the reset
  assign known_held = (!stage_valid || stage_known) && (!rank_valid || rank_known) &&
                      (!rank_known || stage_known) &&
                      (!stage_known || rank_known ||
                       (stage_valid && stage_port == 5'd0 && stage_subband == 4'd0));
  assign point_token_held =
      (!stage_known || stage_point_token == (stage_write && stage_port == 5'd31 && stage_subband == 4'd15)) &&
      (!rank_known || rank_point_token == (rank_write && rank_port == 5'd31 && rank_subband == 4'd15));

  // the next beat follows the one at stage, which follows the one at rank
  assign take_held = !stage_known ? !report_open || (port == 5'd0 && subband == 4'd0) :
                     report_open ? (stage_write && point == stage_point &&
                                    {port, subband} == {stage_port, stage_subband} + 9'd1) ||
                                   ((!stage_write || (stage_port == 5'd31 && stage_subband == 4'd15)) &&
                                    port == 5'd0 && subband == 4'd0) :
                                   !stage_write || (stage_port == 5'd31 && stage_subband == 4'd15);
  assign stage_held = !rank_known ||
                      (stage_valid ? (stage_port == 5'd0 && stage_subband == 4'd0) ||
                                     (rank_write && rank_point == stage_point &&
                                      {rank_port, rank_subband} == {stage_port, stage_subband} - 9'd1) :
                                     rank_write == stage_write && rank_point == stage_point &&
                                     rank_port == stage_port && rank_subband == stage_subband);

  // the beat at rank and the free slot belong to the point being taken
  assign rank_held = !(rank_valid && rank_write) || rank_tag == current;
  assign free_held = !(stage_known && stage_write && stage_port == 5'd0 &&
                       !(stage_valid && stage_subband == 4'd0) &&
                       !(stage_subband == 4'd15 && !stage_valid && !rank_valid)) ||
                     moved_free == current;
  assign free_tag_held = !(stage_known && stage_write &&
                           (stage_port != 5'd0 || (stage_subband == 4'd15 && !stage_valid && !rank_valid)) &&
                           !(rank_valid && rank_write && rank_port == 5'd0 && rank_subband == 4'd15)) ||
                         free_tag == current;

  // the weakest entry is loaded by a search that the point's own ranking started
  assign weak_held = (!scan_current || rank_known) && (!scan_active || scan_index <= 4'(CANDIDATES - 1)) &&
                     (!(scan_active && (scan_current || weak_loaded)) || list_count == 4'(CANDIDATES)) &&
                     (!weak_loaded || weak_tag == current) &&
                     (!(rank_known && rank_write && rank_port >= 5'(CANDIDATES)) || weak_loaded ||
                      (scan_active && scan_current && scan_index == 4'd0 && rank_port == 5'(CANDIDATES) &&
                       rank_subband == 4'd0)) &&
                     (!(rank_known && rank_write && rank_port == 5'(CANDIDATES - 1) && rank_subband == 4'd15 &&
                        !rank_valid) || weak_loaded || (scan_active && scan_current && scan_index == 4'd0));

  // the list's last entries are the ports of the point ranked so far
  always_comb begin
    list_held = list_count <= 4'(CANDIDATES) &&
                (!(rank_known && rank_write) ||
                 6'(list_count) == (ranked < 6'(CANDIDATES) ? ranked : 6'(CANDIDATES)));
    for (int j = 0; j < CANDIDATES; j++)
      if (4'(CANDIDATES - j) <= list_count)
        list_held &= list_tag[j] == current;
  end

  // raw writes and point tokens
  assign write_held = !(|raw_write) || first_write || stage_tag == current;

  always_comb begin
    token_held = 1'b1;
    if (final_point)
      for (int j = 0; j < CANDIDATES; j++)
        token_held &= list_tag[j] == token_offset;
  end

  assign proof_assume = !scan_en && (!at_start || tags_held);
  assign proof_assert = tags_held &&
                        (!reset_seen || (queue_held && known_held && point_token_held && take_held &&
                                         stage_held && rank_held && free_held && free_tag_held && weak_held &&
                                         list_held && write_held && token_held));
endmodule

bind csi_ingest proof_108_check #(.CANDIDATES(CANDIDATES)) u_proof (.clk(clk), .rst(rst), .scan_en(scan_en),
  .gated_clk(gated_clk), .take(take), .report_open(report_open), .point(point), .port(port), .subband(subband),
  .raw_write(raw_write), .stage_valid(stage_valid), .stage_write(stage_write),
  .stage_point_token(stage_point_token), .stage_point(stage_point), .stage_port(stage_port),
  .stage_subband(stage_subband), .stage_slot(stage_slot), .rank_valid(rank_valid), .rank_write(rank_write),
  .rank_point_token(rank_point_token), .rank_point(rank_point), .rank_port(rank_port),
  .rank_subband(rank_subband), .rank_slot(rank_slot), .free_slot(free_slot), .weak_slot(weak_slot),
  .list_slots(list_slots), .decide(decide), .filling(filling), .keep(keep), .remove_index(remove_index),
  .scan_active(scan_active), .scan_index(scan_index),
  .scan_weaker(scan_index == 4'd0 || scan_power <= weak_power), .final_point(final_point),
  .final_end(final_end), .token_pop(token_pop), .token_kept(token_kept), .token_count(token_count),
  .queue_ends({token_queue[2].report_end, token_queue[1].report_end, token_queue[0].report_end}),
  .queue_slots({token_queue[2].slots, token_queue[1].slots, token_queue[0].slots}));
