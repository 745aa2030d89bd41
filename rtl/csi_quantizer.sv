module csi_quantizer #(
  parameter int CANDIDATES = 12
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             handoff_valid,
  output logic                             handoff_release,
  input  logic                             handoff_error,
  input  logic                             handoff_half,
  input  logic [15:0]                      handoff_seq,
  input  logic [3:0]                       handoff_mask,
  input  logic [31:0]                      handoff_score,
  input  logic [3:0][CANDIDATES-1:0]       handoff_ports,
  input  logic [3:0][7:0]                  handoff_bases,
  input  logic                             rec_rank2,
  input  logic [7:0][15:0]                 rec_weight,
  input  logic [3:0]                       rec_scale_shift,
  input  logic [3:0]                       rec_basis_offset,
  input  logic [3:0][CANDIDATES-1:0][4:0]  rec_ports,
  output logic                             coef_rd_req,
  output logic [1:0]                       coef_rd_point,
  output logic [7:0]                       coef_rd_addr,
  input  logic                             coef_rd_grant,
  input  logic [3:0][63:0]                 coef_rd_data,
  output logic                             coef_release,
  output logic                             record_release,
  output logic                             rpt_tvalid,
  input  logic                             rpt_tready,
  output logic [63:0]                      rpt_tdata,
  output logic                             rpt_tlast,
  output logic [15:0]                      count_reports,
  output logic [15:0]                      count_errors
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    START,
    FIRST_PASS,
    SECOND_PASS,
    DRAIN
  } state_t;

  function automatic logic [3:0] lowest_candidate(input logic [CANDIDATES-1:0] bits);
    lowest_candidate = '0;
    for (int k = CANDIDATES - 1; k >= 0; k--) begin
      if (bits[k]) begin
        lowest_candidate = 4'(k);
      end
    end
  endfunction

  function automatic logic [2:0] lowest_basis(input logic [7:0] bits);
    lowest_basis = '0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        lowest_basis = 3'(k);
      end
    end
  endfunction

  function automatic logic [1:0] lowest_point(input logic [3:0] bits);
    lowest_point = '0;
    for (int k = 3; k >= 0; k--) begin
      if (bits[k]) begin
        lowest_point = 2'(k);
      end
    end
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -32'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  function automatic logic [2:0] amplitude_code(input logic [31:0] power, input logic [31:0] peak);
    amplitude_code = '0;
    if (power != '0) begin
      for (int k = 6; k >= 0; k--) begin
        if (({7'b0, power} << k) >= {7'b0, peak}) begin
          amplitude_code = 3'(7 - k);
        end
      end
    end
  endfunction

  state_t state;
  logic   gate_enable;
  logic   gated_clk;
  logic   pipeline_busy;

  logic                       report_ready;
  logic                       report_start;
  logic                       report_finish;

  logic [3:0][CANDIDATES-1:0] ports;
  logic [3:0][7:0]            bases;
  logic [3:0]                 active;
  logic [3:0][3:0]            first_candidate;
  logic [3:0][2:0]            first_basis;
  logic [7:0][15:0]           weight;
  logic [3:0]                 scale_shift;
  logic                       error;
  logic [7:0]                 atoms;
  logic                       half;

  logic [3:0][CANDIDATES-1:0] load_ports;
  logic [3:0][7:0]            load_bases;

  logic [1:0]                 point;
  logic [3:0]                 candidate;
  logic [2:0]                 basis;
  logic [6:0]                 atom;
  logic [7:0]                 basis_rest;
  logic [CANDIDATES-1:0]      candidate_rest;
  logic [3:0]                 point_rest;
  logic [1:0]                 next_point;
  logic [3:0]                 next_candidate;
  logic [2:0]                 next_basis;
  logic                       last_atom;
  logic [1:0]                 start_point;
  logic                       read_granted;

  // pipeline valids and tags
  logic       read_valid;
  logic       raw_valid;
  logic       scaled_valid;
  logic       term_valid;
  logic       x_valid;
  logic       power_valid;
  logic       product_valid;
  logic       angle_valid;
  logic       code_valid;
  logic       read_pass;
  logic       raw_pass;
  logic       scaled_pass;
  logic       term_pass;
  logic       x_pass;
  logic       power_pass;
  logic [6:0] read_atom;
  logic [6:0] raw_atom;
  logic [6:0] scaled_atom;
  logic [6:0] term_atom;
  logic [6:0] x_atom;
  logic [6:0] power_atom;
  logic [6:0] product_atom;
  logic [6:0] angle_atom;
  logic [6:0] code_atom;

  // datapath
  logic        [3:0][63:0]  coef_raw;
  logic signed [15:0]       scaled_i [4];
  logic signed [15:0]       scaled_q [4];
  // entry 4*l + r is lane l, row r; one unpacked dimension gives every reader the same register names
  logic signed [23:0]       term_ii [8];
  logic signed [23:0]       term_qq [8];
  logic signed [23:0]       term_iq [8];
  logic signed [23:0]       term_qi [8];
  logic signed [15:0]       x_i [2];
  logic signed [15:0]       x_q [2];
  logic signed [15:0]       power_x_i [2];
  logic signed [15:0]       power_x_q [2];
  logic        [31:0]       power [2];
  logic        [31:0]       peak_power [2];
  logic signed [15:0]       peak_i [2];
  logic signed [15:0]       peak_q [2];
  logic        [1:0][6:0]   strongest;
  logic signed [31:0]       product_ii [2];
  logic signed [31:0]       product_qq [2];
  logic signed [31:0]       product_qi [2];
  logic signed [31:0]       product_iq [2];
  logic        [2:0]        product_amplitude [2];
  logic        [31:0]       magnitude_i [2];
  logic        [31:0]       magnitude_q [2];
  logic                     negative_i [2];
  logic                     negative_q [2];
  logic        [2:0]        angle_amplitude [2];
  logic        [1:0][2:0]   code_amplitude;
  logic        [1:0][3:0]   code_phase;

  assign pipeline_busy = read_valid | raw_valid | scaled_valid | term_valid | x_valid |
                         power_valid | product_valid | angle_valid | code_valid;
  assign gate_enable = rst | (state != IDLE) | pipeline_busy;

  csi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // hand-off sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      handoff_release <= 1'b0;
      coef_release <= 1'b0;
      report_start <= 1'b0;
      report_finish <= 1'b0;
    end else begin
      handoff_release <= 1'b0;
      coef_release <= 1'b0;
      report_start <= 1'b0;
      report_finish <= 1'b0;
      case (state)
        IDLE: begin
          if (handoff_valid && !handoff_release && report_ready) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= START;
        end
        START: begin
          report_start <= 1'b1;
          if (error || active == '0) begin
            report_finish <= 1'b1;
            handoff_release <= 1'b1;
            coef_release <= 1'b1;
            state <= IDLE;
          end else begin
            state <= FIRST_PASS;
          end
        end
        FIRST_PASS: begin
          if (read_granted && last_atom) begin
            state <= SECOND_PASS;
          end
        end
        SECOND_PASS: begin
          if (read_granted && last_atom) begin
            handoff_release <= 1'b1;
            coef_release <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            report_finish <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hand-off copy
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      load_ports[q] = handoff_ports[q] & {CANDIDATES{handoff_mask[q]}};
      load_bases[q] = handoff_bases[q] & {8{handoff_mask[q]}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == LOAD) begin
      ports <= load_ports;
      bases <= load_bases;
      for (int q = 0; q < 4; q++) begin
        active[q] <= |load_ports[q] && |load_bases[q];
        first_candidate[q] <= lowest_candidate(load_ports[q]);
        first_basis[q] <= lowest_basis(load_bases[q]);
      end
      weight <= rec_weight;
      scale_shift <= rec_scale_shift;
      error <= handoff_error;
    end
  end

  // atom order
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      basis_rest[k] = bases[point][k] && k > int'(basis);
    end
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_rest[k] = ports[point][k] && k > int'(candidate);
    end
    for (int k = 0; k < 4; k++) begin
      point_rest[k] = active[k] && k > int'(point);
    end

    next_point = point;
    next_candidate = candidate;
    next_basis = basis;
    last_atom = 1'b0;
    if (|basis_rest) begin
      next_basis = lowest_basis(basis_rest);
    end else if (|candidate_rest) begin
      next_candidate = lowest_candidate(candidate_rest);
      next_basis = first_basis[point];
    end else if (|point_rest) begin
      next_point = lowest_point(point_rest);
      next_candidate = first_candidate[next_point];
      next_basis = first_basis[next_point];
    end else begin
      last_atom = 1'b1;
    end
  end

  assign start_point = lowest_point(active);

  // coefficient reads
  assign coef_rd_req = (state == FIRST_PASS) || (state == SECOND_PASS);
  assign coef_rd_point = point;
  assign coef_rd_addr = {half, candidate, basis};
  assign read_granted = coef_rd_req && coef_rd_grant;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      half <= 1'b0;
      point <= '0;
      candidate <= '0;
      basis <= '0;
      atom <= '0;
    end else if (state == LOAD) begin
      half <= handoff_half;
    end else if (state == START || (state == FIRST_PASS && read_granted && last_atom)) begin
      point <= start_point;
      candidate <= first_candidate[start_point];
      basis <= first_basis[start_point];
      atom <= '0;
    end else if (read_granted) begin
      point <= next_point;
      candidate <= next_candidate;
      basis <= next_basis;
      atom <= atom + 7'd1;
    end
  end

  // pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      raw_valid <= 1'b0;
      scaled_valid <= 1'b0;
      term_valid <= 1'b0;
      x_valid <= 1'b0;
      power_valid <= 1'b0;
      product_valid <= 1'b0;
      angle_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      read_valid <= read_granted;
      raw_valid <= read_valid;
      scaled_valid <= raw_valid;
      term_valid <= scaled_valid;
      x_valid <= term_valid;
      power_valid <= x_valid;
      product_valid <= power_valid && power_pass;
      angle_valid <= product_valid;
      code_valid <= angle_valid;
    end
  end

  // pipeline tags
  always_ff @(posedge gated_clk) begin
    read_pass <= state == SECOND_PASS;
    raw_pass <= read_pass;
    scaled_pass <= raw_pass;
    term_pass <= scaled_pass;
    x_pass <= term_pass;
    power_pass <= x_pass;
    read_atom <= atom;
    raw_atom <= read_atom;
    scaled_atom <= raw_atom;
    term_atom <= scaled_atom;
    x_atom <= term_atom;
    power_atom <= x_atom;
    product_atom <= power_atom;
    angle_atom <= product_atom;
    code_atom <= angle_atom;
  end

  // read data register
  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      coef_raw <= coef_rd_data;
    end
  end

  // scale shift
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 4; r++) begin
      scaled_i[r] <= saturate($signed(coef_raw[r][31:0]) >>> (5'd16 - 5'(scale_shift)));
      scaled_q[r] <= saturate($signed(coef_raw[r][63:32]) >>> (5'd16 - 5'(scale_shift)));
    end
  end

  // combiner products
  // products are registered ahead of their sum because a product and an eight-input sum in one stage
  // left no slack at the slow corner
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 4; r++) begin
        logic signed [7:0] weight_i;
        logic signed [7:0] weight_q;
        weight_i = weight[4 * l + r][7:0];
        weight_q = weight[4 * l + r][15:8];
        term_ii[4*l+r] <= weight_i * scaled_i[r];
        term_qq[4*l+r] <= weight_q * scaled_q[r];
        term_iq[4*l+r] <= weight_i * scaled_q[r];
        term_qi[4*l+r] <= weight_q * scaled_i[r];
      end
    end
  end

  // combiner output
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      logic signed [27:0] total_i;
      logic signed [27:0] total_q;
      total_i = '0;
      total_q = '0;
      for (int r = 0; r < 4; r++) begin
        total_i += 28'(term_ii[4*l+r]) + 28'(term_qq[4*l+r]);
        total_q += 28'(term_iq[4*l+r]) - 28'(term_qi[4*l+r]);
      end
      x_i[l] <= saturate(32'(total_i >>> 10));
      x_q[l] <= saturate(32'(total_q >>> 10));
    end
  end

  // power
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      logic signed [31:0] square_i;
      logic signed [31:0] square_q;
      square_i = x_i[l] * x_i[l];
      square_q = x_q[l] * x_q[l];
      power[l] <= $unsigned(square_i) + $unsigned(square_q);
      power_x_i[l] <= x_i[l];
      power_x_q[l] <= x_q[l];
    end
  end

  // atom count and strongest atoms
  always_ff @(posedge gated_clk) begin
    if (state == START) begin
      atoms <= '0;
      strongest <= '0;
    end
    if (state == FIRST_PASS && read_granted && last_atom) begin
      atoms <= {1'b0, atom} + 8'd1;
    end
    for (int l = 0; l < 2; l++) begin
      if (power_valid && !power_pass && (power_atom == '0 || power[l] > peak_power[l])) begin
        peak_power[l] <= power[l];
        peak_i[l] <= power_x_i[l];
        peak_q[l] <= power_x_q[l];
        strongest[l] <= power_atom;
      end
    end
  end

  // products with the strongest, amplitude code
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      product_ii[l] <= power_x_i[l] * peak_i[l];
      product_qq[l] <= power_x_q[l] * peak_q[l];
      product_qi[l] <= power_x_q[l] * peak_i[l];
      product_iq[l] <= power_x_i[l] * peak_q[l];
      product_amplitude[l] <= amplitude_code(power[l], peak_power[l]);
    end
  end

  // rotation by the strongest
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      logic signed [32:0] y_i;
      logic signed [32:0] y_q;
      y_i = 33'(product_ii[l]) + 33'(product_qq[l]);
      y_q = 33'(product_qi[l]) - 33'(product_iq[l]);
      magnitude_i[l] <= y_i[32] ? 32'(-y_i) : 32'(y_i);
      magnitude_q[l] <= y_q[32] ? 32'(-y_q) : 32'(y_q);
      negative_i[l] <= y_i[32];
      negative_q[l] <= y_q[32];
      angle_amplitude[l] <= product_amplitude[l];
    end
  end

  // phase code
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [43:0] a_4096;
      logic [43:0] b_4096;
      logic [43:0] a_815;
      logic [43:0] b_815;
      logic [43:0] a_2737;
      logic [43:0] b_2737;
      logic [2:0]  sector;
      a_4096 = {magnitude_i[l], 12'b0};
      b_4096 = {magnitude_q[l], 12'b0};
      a_815 = 44'(magnitude_i[l]) * 44'd815;
      b_815 = 44'(magnitude_q[l]) * 44'd815;
      a_2737 = 44'(magnitude_i[l]) * 44'd2737;
      b_2737 = 44'(magnitude_q[l]) * 44'd2737;
      if (b_4096 < a_815) begin
        sector = 3'd0;
      end else if (b_4096 < a_2737) begin
        sector = 3'd1;
      end else if (a_4096 > b_2737) begin
        sector = 3'd2;
      end else if (a_4096 > b_815) begin
        sector = 3'd3;
      end else begin
        sector = 3'd4;
      end
      case ({negative_i[l], negative_q[l]})
        2'b00: code_phase[l] <= 4'(sector);
        2'b10: code_phase[l] <= 4'd8 - 4'(sector);
        2'b11: code_phase[l] <= 4'd8 + 4'(sector);
        default: code_phase[l] <= 4'd0 - 4'(sector);
      endcase
      code_amplitude[l] <= angle_amplitude[l];
    end
  end

  csi_report #(
    .CANDIDATES(CANDIDATES)
  ) u_report (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ready(report_ready),
    .start(report_start),
    .start_error(error),
    .start_rank2(rec_rank2),
    .start_seq(handoff_seq),
    .start_mask(handoff_mask),
    .start_score(handoff_score),
    .start_ports(ports),
    .start_port_numbers(rec_ports),
    .start_bases(bases),
    .start_basis_offset(rec_basis_offset),
    .code_valid(code_valid),
    .code_atom(code_atom),
    .code_amplitude(code_amplitude),
    .code_phase(code_phase),
    .finish(report_finish),
    .finish_atoms(atoms),
    .finish_strongest(strongest),
    .record_release(record_release),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .count_reports(count_reports),
    .count_errors(count_errors)
  );

endmodule
