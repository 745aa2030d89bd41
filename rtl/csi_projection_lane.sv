module csi_projection_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // start chain
  input  logic         start_in,
  input  logic [1:0]   start_point,
  input  logic         start_half,
  input  logic [3:0]   start_offset,
  input  logic [3:0]   start_slot,
  output logic         start_out,
  output logic [1:0]   chain_point,
  output logic         chain_half,
  output logic [3:0]   chain_offset,

  // raw buffer reads
  output logic         rd_req,
  output logic [1:0]   rd_point,
  output logic [7:0]   rd_addr,
  input  logic [127:0] beat,

  // finished coefficients
  output logic         wr_valid,
  output logic [1:0]   wr_point,
  output logic         wr_half,
  output logic [1:0]   wr_antenna,
  output logic [2:0]   wr_basis,
  output logic [63:0]  wr_data,

  output logic         fetching,
  output logic         busy
);

  // Lanes four apart share a phase of the 32-cycle frame, so lane j reads j/4 cycles into it.
  // Read data arrives on beat three cycles after rd_req (address flop, macro, data flop).
  localparam int READ_SLOT = LANE / 4;
  localparam int CAPTURE_SLOT = READ_SLOT + 3;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] antenna;
    logic [2:0] basis;
  } tag_t;

  logic gated_clk;
  logic next_clk;
  logic current_clk;

  logic [8:0] step;
  logic       tail;
  logic       capture;
  logic       advance;

  logic [3:0] slot;
  logic [1:0] fetch_point;
  logic       fetch_half;
  logic [3:0] fetch_offset;
  logic [3:0] offset;
  logic [1:0] write_point;
  logic       write_half;

  logic [127:0] next_beat;
  logic [127:0] current_beat;

  logic [3:0]         subband;
  logic [1:0]         antenna;
  logic [2:0]         basis;
  logic [3:0]         shifted;
  logic [3:0]         phase;
  logic [31:0]        sample;
  logic signed [16:0] sample_i;
  logic signed [16:0] sample_q;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;
  logic               compute;
  tag_t               tag;

  logic               valid1;
  tag_t               tag1;
  logic signed [16:0] h_i;
  logic signed [16:0] h_q;
  logic [1:0]         phase_low;

  logic               valid2;
  tag_t               tag2;
  logic signed [30:0] hi_15137;
  logic signed [30:0] hi_11585;
  logic signed [30:0] hi_6270;
  logic signed [30:0] hq_15137;
  logic signed [30:0] hq_11585;
  logic signed [30:0] hq_6270;
  logic signed [30:0] hi_cos;
  logic signed [30:0] hq_sin;
  logic signed [30:0] hq_cos;
  logic signed [30:0] hi_sin;

  logic               valid3;
  tag_t               tag3;
  logic signed [30:0] p_i;
  logic signed [30:0] p_q;
  logic signed [27:0] term_i;
  logic signed [27:0] term_q;

  logic               valid4;
  logic               last4;
  logic [1:0]         antenna4;
  logic [2:0]         basis4;
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;
  logic [63:0]        ring [32];
  logic [63:0]        head;

  assign busy = fetching | tail | valid1 | valid2 | valid3 | valid4;

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(rst | start_in | busy),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // point timeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step <= '0;
      fetching <= 1'b0;
      tail <= 1'b0;
    end else begin
      step <= start_in ? 9'd0 : step + 9'd1;
      if (start_in)
        fetching <= 1'b1;
      else if (step == 9'd511)
        fetching <= 1'b0;
      if (fetching && step == 9'd511)
        tail <= 1'b1;
      else if (step == 9'd31)
        tail <= 1'b0;
    end
  end

  // context of the point being fetched, computed and written
  always_ff @(posedge gated_clk) begin
    if (start_in) begin
      slot <= start_slot;
      fetch_point <= start_point;
      fetch_half <= start_half;
      fetch_offset <= start_offset;
    end
    if (fetching && step == 9'd31)
      offset <= fetch_offset;
    if (fetching && step == 9'd63) begin
      write_point <= fetch_point;
      write_half <= fetch_half;
    end
  end

  assign start_out = fetching && step == 9'd7;
  assign chain_point = fetch_point;
  assign chain_half = fetch_half;
  assign chain_offset = fetch_offset;

  // raw reads
  assign rd_req = fetching && step[4:0] == 5'(READ_SLOT);
  assign rd_point = rd_req ? fetch_point : 2'd0;
  assign rd_addr = rd_req ? {slot, step[8:5]} : 8'd0;

  // two-entry beat register
  assign capture = fetching && step[4:0] == 5'(CAPTURE_SLOT);
  assign advance = fetching && step[4:0] == 5'd31;

  csi_clock_gate u_next_gate (
    .clk(clk),
    .enable(rst | capture),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  csi_clock_gate u_current_gate (
    .clk(clk),
    .enable(rst | advance),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge next_clk) begin
    next_beat <= beat;
  end

  // held inverted, so that the inverted outputs of next_beat load it directly
  always_ff @(posedge current_clk) begin
    current_beat <= ~next_beat;
  end

  // stage 1: select antenna and turn by the quadrant of t
  // Frame 0 of a point computes subband 15 of the point before, frames 1 to 15 compute subbands 0 to 14.
  assign compute = (fetching && step[8:5] != 4'd0) || tail;
  assign subband = step[8:5] - 4'd1;
  assign antenna = step[4:3];
  assign basis = step[2:0];
  assign shifted = {1'b0, basis} + offset;
  assign phase = 4'(shifted * subband);
  assign sample = ~current_beat[32 * antenna +: 32];
  assign sample_i = 17'(signed'(sample[15:0]));
  assign sample_q = 17'(signed'(sample[31:16]));

  assign tag.first = subband == 4'd0;
  assign tag.last = subband == 4'd15;
  assign tag.antenna = antenna;
  assign tag.basis = basis;

  // For t = 4m + k, w(t) = (-j)^m w(k), so h is turned by m quarter turns here and k alone picks the
  // constants in stage 2.
  always_comb begin
    case (phase[3:2])
      2'd0: begin
        turned_i = sample_i;
        turned_q = sample_q;
      end
      2'd1: begin
        turned_i = sample_q;
        turned_q = -sample_i;
      end
      2'd2: begin
        turned_i = -sample_i;
        turned_q = -sample_q;
      end
      default: begin
        turned_i = -sample_q;
        turned_q = sample_i;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    h_i <= turned_i;
    h_q <= turned_q;
    phase_low <= phase[1:0];
    tag1 <= tag;
  end

  // stage 2: products with the cosine and sine of 0, 22.5, 45 or 67.5 degrees
  assign hi_15137 = 31'(h_i * 31'sd15137);
  assign hi_11585 = 31'(h_i * 31'sd11585);
  assign hi_6270 = 31'(h_i * 31'sd6270);
  assign hq_15137 = 31'(h_q * 31'sd15137);
  assign hq_11585 = 31'(h_q * 31'sd11585);
  assign hq_6270 = 31'(h_q * 31'sd6270);

  always_ff @(posedge gated_clk) begin
    case (phase_low)
      2'd0: begin
        hi_cos <= 31'(h_i) <<< 14;
        hq_sin <= '0;
        hq_cos <= 31'(h_q) <<< 14;
        hi_sin <= '0;
      end
      2'd1: begin
        hi_cos <= hi_15137;
        hq_sin <= hq_6270;
        hq_cos <= hq_15137;
        hi_sin <= hi_6270;
      end
      2'd2: begin
        hi_cos <= hi_11585;
        hq_sin <= hq_11585;
        hq_cos <= hq_11585;
        hi_sin <= hi_11585;
      end
      default: begin
        hi_cos <= hi_6270;
        hq_sin <= hq_15137;
        hq_cos <= hq_6270;
        hi_sin <= hi_15137;
      end
    endcase
    tag2 <= tag1;
  end

  // stage 3: complex sum and shift
  assign p_i = hi_cos + hq_sin;
  assign p_q = hq_cos - hi_sin;

  always_ff @(posedge gated_clk) begin
    term_i <= 28'(p_i >>> 3);
    term_q <= 28'(p_q >>> 3);
    tag3 <= tag2;
  end

  // stage 4: accumulate at the head of the ring
  // Odd stages hold the complement, so the inverted output of each flop feeds the next one without an
  // inverter. ring[31] is odd, so the head is inverted back.
  assign head = ~ring[31];
  assign acc_i = (tag3.first ? 32'sd0 : signed'(head[31:0])) + 32'(term_i);
  assign acc_q = (tag3.first ? 32'sd0 : signed'(head[63:32])) + 32'(term_q);

  always_ff @(posedge gated_clk) begin
    ring[0] <= {acc_q, acc_i};
    for (int i = 1; i < 32; i++)
      ring[i] <= ~ring[i - 1];
    last4 <= tag3.last;
    antenna4 <= tag3.antenna;
    basis4 <= tag3.basis;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= compute;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // subband 15 leaves the ring for the banks
  assign wr_valid = valid4 && last4;
  assign wr_point = wr_valid ? write_point : 2'd0;
  assign wr_half = wr_valid && write_half;
  assign wr_antenna = wr_valid ? antenna4 : 2'd0;
  assign wr_basis = wr_valid ? basis4 : 3'd0;
  assign wr_data = wr_valid ? ring[0] : 64'd0;

  // a start may meet the last cycle of the tail, which then ends on its own
  start_between_points : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start_in |-> (!tail || step == 9'd31) && (!fetching || step == 9'd511));

endmodule
