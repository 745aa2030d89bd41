diff -ru a/rtl/csi_engine.sv b/rtl/csi_engine.sv
--- a/rtl/csi_engine.sv
+++ b/rtl/csi_engine.sv
@@ -103,6 +103,8 @@
   logic [3:0] start_port_limit;
   logic [2:0] start_basis_limit;
   logic [19:0] start_penalty;
+  logic [1:0] run_entry;
+  logic [7:0] run_budget;
   logic [3:0] store_rd_en;
   logic [3:0][5:0] store_rd_addr;
   logic [3:0][255:0] store_rd_data;
@@ -205,6 +207,8 @@
     .start_port_limit(start_port_limit),
     .start_basis_limit(start_basis_limit),
     .start_penalty(start_penalty),
+    .run_entry(run_entry),
+    .run_budget(run_budget),
     .handoff_entry(handoff_seq[1:0]),
     .handoff_rank2(rec_rank2),
     .handoff_weight(rec_weight),
@@ -344,6 +348,8 @@
     .start_port_limit(start_port_limit),
     .start_basis_limit(start_basis_limit),
     .start_penalty(start_penalty),
+    .run_entry(run_entry),
+    .run_budget(run_budget),
     .store_rd_en(store_rd_en),
     .store_rd_addr(store_rd_addr),
     .store_rd_data(store_rd_data),
diff -ru a/rtl/csi_pkg.sv b/rtl/csi_pkg.sv
--- a/rtl/csi_pkg.sv
+++ b/rtl/csi_pkg.sv
@@ -11,6 +11,7 @@
   localparam int SCORE_WIDTH = 32;
 
   typedef struct packed {
+    logic [7:0]       budget;
     logic [3:0]       point_enable;
     logic             rank2;
     logic [3:0]       port_limit;
@@ -23,6 +24,7 @@
 
   // weight index is 4 * layer + antenna, each {Q[7:0], I[7:0]}
   localparam settings_t SETTINGS_DEFAULT = '{
+    budget: 8'd255,
     point_enable: 4'b1111,
     rank2: 1'b0,
     port_limit: 4'd8,
diff -ru a/rtl/csi_pursuit.sv b/rtl/csi_pursuit.sv
--- a/rtl/csi_pursuit.sv
+++ b/rtl/csi_pursuit.sv
@@ -13,6 +13,8 @@
   input  logic [3:0]  start_port_limit,
   input  logic [2:0]  start_basis_limit,
   input  logic [19:0] start_penalty,
+  output logic [1:0]  run_entry,
+  input  logic [7:0]  run_budget,
   output logic [3:0]        store_rd_en,
   output logic [3:0][5:0]   store_rd_addr,
   input  logic [3:0][255:0] store_rd_data,
@@ -72,6 +74,9 @@
   logic [2:0]  basis_limit;
   logic [19:0] penalty;
   logic [21:0] penalty_triple;
+  logic [7:0]  budget_left;
+  logic [3:0]  atom_step;
+  logic        counts_zero;
 
   logic [SCORE_WIDTH-1:0] score;
   logic [GAIN_WIDTH-1:0]  pick_gain;
@@ -89,6 +94,8 @@
   logic [POINTS-1:0][CANDIDATES-1:0]  selected_ports;
   logic [POINTS-1:0][BASES-1:0]       selected_bases;
   logic [POINTS-1:0]                  pick_win;
+  logic [POINTS-1:0][3:0]             point_atom_step;
+  logic [POINTS-1:0]                  point_first_pick;
 
   // pick trace
   logic       pick_strobe;
@@ -241,6 +248,29 @@
     end
   end
 
+  // budget left to the subset, from the record in P2 of its first pick, less the atoms of each pick in P4
+  // The report's record entry is held until the report is sent, so the budget is read from it, not
+  // copied. The counts change only at the end of P6 and at a subset load, so every count is 0 from P1 to
+  // P4 of a subset's first pick and of no other; a pick was eligible, so it never takes more than is left.
+  assign run_entry = report_seq[1:0];
+
+  always_comb begin
+    atom_step = '0;
+    counts_zero = 1'b1;
+    for (int q = 0; q < POINTS; q++) begin
+      atom_step = atom_step | point_atom_step[q];
+      counts_zero = counts_zero & point_first_pick[q];
+    end
+  end
+
+  always_ff @(posedge unit_clk) begin
+    if (stage_p2 && counts_zero) begin
+      budget_left <= run_budget;
+    end else if (stage_p4) begin
+      budget_left <= budget_left - 8'(atom_step);
+    end
+  end
+
   // point groups
   for (genvar q = 0; q < POINTS; q++) begin : g_point
     csi_pursuit_point #(
@@ -251,6 +281,7 @@
       .scan_en(scan_en),
       .port_limit(port_limit),
       .basis_limit(basis_limit),
+      .budget_left(budget_left),
       .copy_write(copy_write && report_points[q]),
       .copy_index(copy_index),
       .subset_load(subset_load),
@@ -260,7 +291,10 @@
       .stage_p3(stage_p3),
       .stage_p4(stage_p4),
       .stage_p5(stage_p5),
+      .stage_p6(stage_p6),
       .pick_win(pick_win[q]),
+      .atom_step(point_atom_step[q]),
+      .first_pick(point_first_pick[q]),
       .store_data(store_rd_data[q]),
       .eligible(point_eligible[q]),
       .cand_value(cand_value[q]),
diff -ru a/rtl/csi_pursuit_point.sv b/rtl/csi_pursuit_point.sv
--- a/rtl/csi_pursuit_point.sv
+++ b/rtl/csi_pursuit_point.sv
@@ -6,6 +6,7 @@
   input  logic                       scan_en,
   input  logic [3:0]                 port_limit,
   input  logic [2:0]                 basis_limit,
+  input  logic [7:0]                 budget_left,
   input  logic                       copy_write,
   input  logic [4:0]                 copy_index,
   input  logic                       subset_load,
@@ -15,7 +16,10 @@
   input  logic                       stage_p3,
   input  logic                       stage_p4,
   input  logic                       stage_p5,
+  input  logic                       stage_p6,
   input  logic                       pick_win,
+  output logic [3:0]                 atom_step,
+  output logic                       first_pick,
   input  logic [255:0]               store_data,
   output logic                       eligible,
   output logic [20:0]                cand_value,
@@ -59,7 +63,7 @@
 
   csi_clock_gate u_state_gate (
     .clk(clk),
-    .enable(rst | subset_load | port_pick | basis_pick),
+    .enable(rst | subset_load | port_pick | basis_pick | stage_p6),
     .scan_en(scan_en),
     .gated_clk(state_clk)
   );
@@ -131,6 +135,24 @@
     end
   end
 
+  // budget flags
+  // computed in P5 from the budget and counts after the pick, so that only the flag meets P6; every point
+  // of the subset takes them in P6, not only the winner, because the pick's atoms count against all
+  logic       port_budget_short;
+  logic       basis_budget_short;
+  logic [3:0] port_count_after;
+  logic [2:0] basis_count_after;
+
+  assign atom_step = !won ? 4'd0 : cand_word[4] ? port_count : 4'(basis_count);
+  assign first_pick = port_count == '0 && basis_count == '0;
+  assign port_count_after = port_count + 4'(won & !cand_word[4]);
+  assign basis_count_after = basis_count + 3'(won & cand_word[4]);
+
+  always_ff @(posedge clk) begin
+    port_budget_short <= 8'(basis_count_after) > budget_left;
+    basis_budget_short <= 8'(port_count_after) > budget_left;
+  end
+
   // eligibility next state
   logic       member_next;
   logic [3:0] port_count_next;
@@ -142,8 +164,8 @@
     member_next = subset_load ? subset_member : member;
     port_count_next = subset_load ? 4'd0 : port_count + 4'(port_pick);
     basis_count_next = subset_load ? 3'd0 : basis_count + 3'(basis_pick);
-    portable_next = member_next && port_count_next < port_limit;
-    basisable_next = member_next && basis_count_next < basis_limit;
+    portable_next = member_next && port_count_next < port_limit && !(stage_p6 && port_budget_short);
+    basisable_next = member_next && basis_count_next < basis_limit && !(stage_p6 && basis_budget_short);
   end
 
   always_ff @(posedge state_clk) begin
diff -ru a/rtl/csi_record_queue.sv b/rtl/csi_record_queue.sv
--- a/rtl/csi_record_queue.sv
+++ b/rtl/csi_record_queue.sv
@@ -24,6 +24,8 @@
   output logic [3:0] start_port_limit,
   output logic [2:0] start_basis_limit,
   output logic [19:0] start_penalty,
+  input  logic [1:0] run_entry,
+  output logic [7:0] run_budget,
   input  logic [1:0] handoff_entry,
   output logic handoff_rank2,
   output logic [7:0][15:0] handoff_weight,
@@ -94,6 +96,7 @@
   assign start_port_limit = settings[start_entry].port_limit;
   assign start_basis_limit = settings[start_entry].basis_limit;
   assign start_penalty = settings[start_entry].penalty;
+  assign run_budget = settings[run_entry].budget;
 
   assign handoff_rank2 = settings[handoff_entry].rank2;
   assign handoff_weight = settings[handoff_entry].weight;
diff -ru a/rtl/csi_regs.sv b/rtl/csi_regs.sv
--- a/rtl/csi_regs.sv
+++ b/rtl/csi_regs.sv
@@ -19,6 +19,7 @@
 
   localparam logic [15:0] ADDR_COMMIT = 16'h0010;
   localparam logic [15:0] ADDR_STATUS = 16'h0011;
+  localparam logic [15:0] ADDR_BUDGET = 16'h0012;
   localparam logic [15:0] ADDR_REPORTS = 16'h0013;
 
   logic        req_in;
@@ -34,6 +35,7 @@
   logic        commit_held;
   logic        busy;
   logic        staged_row;
+  logic        budget_row;
   logic        write_access;
   logic        settings_write;
   logic        commit_write;
@@ -79,8 +81,9 @@
   // decode
   assign busy = commit_valid | commit_busy | commit_held;
   assign staged_row = addr_in[15:4] == 12'h000;
+  assign budget_row = addr_in == ADDR_BUDGET;
   assign write_access = access & we_in;
-  assign settings_write = write_access & staged_row & ~busy;
+  assign settings_write = write_access & (staged_row | budget_row) & ~busy;
   assign commit_write = write_access & (addr_in == ADDR_COMMIT) & wdata_in[0];
   assign status_write = write_access & (addr_in == ADDR_STATUS);
 
@@ -101,7 +104,9 @@
     if (rst) begin
       staged <= SETTINGS_DEFAULT;
     end else if (settings_write) begin
-      if (addr_in[3]) begin
+      if (budget_row) begin
+        staged.budget <= wdata_in[7:0];
+      end else if (addr_in[3]) begin
         staged.weight[addr_in[2:0]] <= wdata_in[15:0];
       end else begin
         case (addr_in[2:0])
@@ -141,7 +146,7 @@
       commit_held <= 1'b0;
       commit_valid <= 1'b0;
     end else begin
-      if (write_access & staged_row & busy) begin
+      if (write_access & (staged_row | budget_row) & busy) begin
         write_refused <= 1'b1;
       end else if (status_write & wdata_in[1]) begin
         write_refused <= 1'b0;
@@ -190,6 +195,8 @@
         default: begin
         end
       endcase
+    end else if (budget_row) begin
+      read_value[7:0] = staged.budget;
     end else if (addr_in == ADDR_STATUS) begin
       read_value[2:0] = {commit_refused, write_refused, busy};
     end else if (addr_in == ADDR_REPORTS) begin
