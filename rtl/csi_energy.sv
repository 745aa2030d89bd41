module csi_energy #(
  parameter int CANDIDATES = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic done_valid,
  output logic done_ready,
  input  logic done_end,
  input  logic done_error,
  input  logic [1:0] done_point,
  input  logic done_first,
  input  logic [15:0] done_seq,
  input  logic [3:0] rec_scale_shift,
  output logic e_rd_req,
  output logic [1:0] e_rd_point,
  output logic [7:0] e_rd_addr,
  input  logic e_rd_grant,
  input  logic [3:0][63:0] e_rd_data,
  input  logic energy_release,
  output logic start_valid,
  input  logic start_ready,
  output logic start_error,
  output logic start_half,
  output logic [15:0] start_seq,
  input  logic [3:0] store_rd_en,
  input  logic [3:0][5:0] store_rd_addr,
  output logic [3:0][255:0] store_rd_data
);

  import csi_pkg::*;

  localparam int ROWS = CANDIDATES;
  localparam int WRITES = CANDIDATES + BASES + 1;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE
  } state_t;

  state_t state;
  logic gated_clk;
  logic work;

  logic holding;
  logic [1:0] halves_free;
  logic can_hold;
  logic take;
  logic take_point;
  logic acquire;

  logic [1:0] point;
  logic half;
  logic [3:0] shift;

  logic [3:0] read_candidate;
  logic [2:0] read_basis;
  logic read_done;
  logic read_pending;

  logic coef_valid;
  logic [3:0][63:0] coef;
  logic scaled_valid;
  logic signed [15:0] scaled [2*ANTENNAS];
  logic pair_valid;
  logic [31:0] pair [ANTENNAS];
  logic [33:0] total;
  logic [15:0] energy;

  logic [3:0] arrive_candidate;
  logic [2:0] arrive_basis;
  logic arrive_last;

  // entry ROWS*b + j is row j of basis b; one unpacked dimension gives every reader the same register names
  logic [15:0] column [BASES*ROWS];
  logic [19:0] column_sum [BASES];
  logic [19:0] column_sum_next;

  logic [4:0] write_index;
  logic [2:0] column_index;
  logic write_row;
  logic write_column;
  logic rotate;
  logic store_write;
  logic [5:0] write_address;
  logic [255:0] write_data;
  logic [255:0] row_word;
  logic [255:0] column_word;
  logic [255:0] sum_word;
  logic [18:0] row_sum;

  logic [3:0] store_we;

  function automatic logic signed [15:0] scale(logic signed [31:0] value, logic [3:0] amount);
    logic signed [31:0] shifted;
    shifted = value >>> (5'd16 - 5'(amount));
    if (shifted > 32'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -32'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  assign work = rst | done_valid | (state != IDLE) | read_pending | coef_valid | scaled_valid | pair_valid | rotate |
                start_valid | energy_release;

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(work),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // tokens and energy halves
  // a report takes a half at its first point, or at its end token if it has no point, and keeps it until
  // pursuit sends energy_release for it
  assign can_hold = holding | (halves_free != 2'd0);
  assign done_ready = state == IDLE && can_hold && !(done_end && start_valid);
  assign take = done_valid & done_ready;
  assign take_point = take & ~done_end;
  assign acquire = take & ~holding;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      holding <= 1'b0;
      halves_free <= 2'd2;
      start_valid <= 1'b0;
    end else begin
      halves_free <= halves_free - 2'(acquire) + 2'(energy_release);
      if (take) begin
        holding <= ~done_end;
      end
      if (take & done_end) begin
        start_valid <= 1'b1;
      end else if (start_ready) begin
        start_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (take_point) begin
            state <= READ;
          end
        end
        READ: begin
          if (pair_valid & arrive_last) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (store_write && write_index == 5'(WRITES - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take & done_end) begin
      start_error <= done_error;
      start_half <= done_seq[0];
      start_seq <= done_seq;
    end
    if (take_point) begin
      point <= done_point;
      half <= done_seq[0];
      shift <= rec_scale_shift;
    end
  end

  // coefficient reads, candidate by candidate and basis by basis
  assign e_rd_req = state == READ && !read_done;
  assign e_rd_point = point;
  assign e_rd_addr = {half, read_candidate, read_basis};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_done <= 1'b0;
      read_pending <= 1'b0;
      read_candidate <= '0;
      read_basis <= '0;
    end else begin
      read_pending <= e_rd_req & e_rd_grant;
      if (take_point) begin
        read_done <= 1'b0;
        read_candidate <= '0;
        read_basis <= '0;
      end else if (e_rd_req & e_rd_grant) begin
        read_basis <= read_basis + 3'd1;
        if (read_basis == 3'd7) begin
          read_candidate <= read_candidate + 4'd1;
          read_done <= read_candidate == 4'(ROWS - 1);
        end
      end
    end
  end

  // energy pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      scaled_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      coef_valid <= read_pending;
      scaled_valid <= coef_valid;
      pair_valid <= scaled_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      coef <= e_rd_data;
    end
    if (coef_valid) begin
      for (int r = 0; r < ANTENNAS; r++) begin
        scaled[2*r] <= scale(coef[r][31:0], shift);
        scaled[2*r+1] <= scale(coef[r][63:32], shift);
      end
    end
    if (scaled_valid) begin
      for (int r = 0; r < ANTENNAS; r++) begin
        pair[r] <= 32'(scaled[2*r] * scaled[2*r]) + 32'(scaled[2*r+1] * scaled[2*r+1]);
      end
    end
  end

  assign total = 34'(pair[0]) + 34'(pair[1]) + 34'(pair[2]) + 34'(pair[3]);
  assign energy = (total[33:32] != 2'd0) ? 16'hffff : total[31:16];

  // rows and columns in flops
  assign arrive_last = arrive_candidate == 4'(ROWS - 1) && arrive_basis == 3'd7;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      arrive_candidate <= '0;
      arrive_basis <= '0;
    end else if (take_point) begin
      arrive_candidate <= '0;
      arrive_basis <= '0;
    end else if (pair_valid) begin
      arrive_basis <= arrive_basis + 3'd1;
      if (arrive_basis == 3'd7) begin
        arrive_candidate <= arrive_candidate + 4'd1;
      end
    end
  end

  // column b takes each energy of basis b at its top, and the cycle after a row write rotates every column
  assign column_sum_next = ((arrive_candidate == 4'd0) ? 20'd0 : column_sum[0]) + 20'(energy);

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < BASES; b++) begin
      if ((pair_valid && arrive_basis == 3'(b)) || rotate) begin
        for (int j = 0; j < ROWS - 1; j++) begin
          column[ROWS*b+j] <= column[ROWS*b+j+1];
        end
        column[ROWS*b+ROWS-1] <= pair_valid ? energy : column[ROWS*b];
      end
    end
    if (pair_valid) begin
      for (int b = 0; b < BASES - 1; b++) begin
        column_sum[b] <= column_sum[b+1];
      end
      column_sum[BASES-1] <= column_sum_next;
    end
  end

  // store writes in row, column and sum order
  assign column_index = 3'(write_index - 5'(ROWS));
  assign write_row = write_index < 5'(ROWS);
  assign write_column = !write_row && write_index < 5'(ROWS + BASES);
  // the rotation waits a cycle after each row write to keep pursuit's late read enable off the column
  // enables, so a row can be written every other cycle at most
  assign store_write = state == WRITE && !rotate && !store_rd_en[point];

  always_comb begin
    row_sum = '0;
    row_word = '0;
    for (int b = 0; b < BASES; b++) begin
      row_word[16*b +: 16] = column[ROWS*b];
      row_sum = row_sum + 19'(column[ROWS*b]);
    end
    row_word[128 +: 19] = row_sum;
  end

  always_comb begin
    column_word = '0;
    for (int j = 0; j < ROWS; j++) begin
      column_word[16*j +: 16] = column[ROWS*int'(column_index)+j];
    end
  end

  always_comb begin
    sum_word = '0;
    for (int b = 0; b < BASES; b++) begin
      sum_word[32*b +: 20] = column_sum[b];
    end
  end

  always_comb begin
    if (write_row) begin
      write_address = {half, write_index};
      write_data = row_word;
    end else if (write_column) begin
      write_address = {half, 2'b10, column_index};
      write_data = column_word;
    end else begin
      write_address = {half, 5'd24};
      write_data = sum_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rotate <= 1'b0;
    end else begin
      rotate <= store_write & write_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_index <= '0;
    end else if (take_point) begin
      write_index <= '0;
    end else if (store_write) begin
      write_index <= write_index + 5'd1;
    end
  end

  // energy stores, where pursuit's reads go first
  for (genvar q = 0; q < 4; q++) begin : g_point
    assign store_we[q] = store_write && point == 2'(q);

    csi_sram_64x256 u_store (
      .clk(clk),
      .ce(store_rd_en[q] | store_we[q]),
      .we(store_we[q]),
      .addr(store_rd_en[q] ? store_rd_addr[q] : write_address),
      .wdata(write_data),
      .rdata(store_rd_data[q])
    );
  end

  // checks
  logic [1:0] pursuit_holds;
  logic release_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      pursuit_holds <= '0;
      release_half <= 1'b0;
    end else begin
      if (start_valid && start_ready) begin
        pursuit_holds[start_half] <= 1'b1;
      end
      if (energy_release) begin
        pursuit_holds[release_half] <= 1'b0;
        release_half <= ~release_half;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) store_write |-> !pursuit_holds[half]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (store_we & store_rd_en) == 4'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) take_point |-> done_first == !holding);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) energy_release |-> halves_free != 2'd2);

endmodule
