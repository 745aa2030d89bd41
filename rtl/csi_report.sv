module csi_report #(
  parameter int CANDIDATES = 12
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  output logic                             ready,
  input  logic                             start,
  input  logic                             start_error,
  input  logic                             start_rank2,
  input  logic [15:0]                      start_seq,
  input  logic [3:0]                       start_mask,
  input  logic [31:0]                      start_score,
  input  logic [3:0][CANDIDATES-1:0]       start_ports,
  input  logic [3:0][CANDIDATES-1:0][4:0]  start_port_numbers,
  input  logic [3:0][7:0]                  start_bases,
  input  logic [3:0]                       start_basis_offset,
  input  logic                             code_valid,
  input  logic [6:0]                       code_atom,
  input  logic [1:0][2:0]                  code_amplitude,
  input  logic [1:0][3:0]                  code_phase,
  input  logic                             finish,
  input  logic [7:0]                       finish_atoms,
  input  logic [1:0][6:0]                  finish_strongest,
  output logic                             record_release,
  output logic                             rpt_tvalid,
  input  logic                             rpt_tready,
  output logic [63:0]                      rpt_tdata,
  output logic                             rpt_tlast,
  output logic [15:0]                      count_reports,
  output logic [15:0]                      count_errors
);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    SEND,
    FLUSH
  } state_t;

  typedef enum logic [2:0] {
    HEADER,
    PORTS_LOW,
    PORTS_HIGH,
    BASES,
    LAYER,
    BITMAP_LOW,
    BITMAP_HIGH,
    CODES
  } word_t;

  state_t state;
  logic   gate_enable;
  logic   gated_clk;

  // report contents
  logic                  error;
  logic                  rank2;
  logic [15:0]           seq;
  logic [3:0]            mask;
  logic [31:0]           score;
  logic [7:0]            atoms;
  logic [3:0][31:0]      port_bitmap;
  logic [3:0][7:0]       bases;
  logic [3:0]            basis_offset;
  logic [1:0][6:0]       strongest;
  logic [1:0][127:0]     atom_bitmap;
  logic [1:0][127:0][6:0] codes;
  logic [1:0][7:0]       coded;
  logic [3:0][31:0]      start_port_bitmap;

  // word sequence
  word_t       word;
  logic        layer;
  logic [3:0]  code_word;
  logic [4:0]  code_words;
  logic        last_layer;
  logic        source_valid;
  logic        source_take;
  logic [63:0] source_data;
  logic        source_last;

  // output register and skid buffer
  logic        out_open;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        last_transfer;

  assign gate_enable = rst | start | finish | code_valid | record_release | (state != IDLE);

  csi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  assign ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= finish ? SEND : FILL;
          end
        end
        FILL: begin
          if (finish) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (source_take && source_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (last_transfer) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // header fields
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 32; p++) begin
        start_port_bitmap[q][p] = 1'b0;
        for (int j = 0; j < CANDIDATES; j++) begin
          if (start_ports[q][j] && start_port_numbers[q][j] == 5'(p)) begin
            start_port_bitmap[q][p] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      error <= start_error;
      rank2 <= start_rank2;
      seq <= start_seq;
      mask <= start_mask;
      score <= start_score;
      port_bitmap <= start_port_bitmap;
      bases <= start_bases;
      basis_offset <= start_basis_offset;
    end
    if (finish) begin
      atoms <= finish_atoms;
      strongest <= finish_strongest;
    end
  end

  // codes in atom order, packed to the marked atoms
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      coded <= '0;
    end else if (code_valid) begin
      for (int l = 0; l < 2; l++) begin
        if (code_amplitude[l] != '0) begin
          coded[l] <= coded[l] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      atom_bitmap <= '0;
    end else if (code_valid) begin
      for (int l = 0; l < 2; l++) begin
        if (code_amplitude[l] != '0) begin
          atom_bitmap[l][code_atom] <= 1'b1;
          codes[l][coded[l][6:0]] <= {code_amplitude[l], code_phase[l]};
        end
      end
    end
  end

  // word sequence
  assign code_words = 5'((coded[layer] + 8'd7) >> 3);
  assign last_layer = layer == rank2;
  assign source_valid = state == SEND;
  assign source_take = source_valid && !skid_valid;

  always_comb begin
    source_data = '0;
    source_last = 1'b0;
    case (word)
      HEADER: begin
        if (error) begin
          source_data = {32'b0, seq, 8'b0, 2'b0, rank2, 1'b1, 4'b0};
          source_last = 1'b1;
        end else begin
          source_data = {score, seq, atoms, 2'b0, rank2, 1'b0, mask};
        end
      end
      PORTS_LOW: begin
        source_data = {port_bitmap[1], port_bitmap[0]};
      end
      PORTS_HIGH: begin
        source_data = {port_bitmap[3], port_bitmap[2]};
      end
      BASES: begin
        source_data = {28'b0, basis_offset, bases[3], bases[2], bases[1], bases[0]};
      end
      LAYER: begin
        source_data = {48'b0, coded[layer], 1'b0, strongest[layer]};
      end
      BITMAP_LOW: begin
        source_data = atom_bitmap[layer][63:0];
      end
      BITMAP_HIGH: begin
        source_data = atom_bitmap[layer][127:64];
        source_last = last_layer && code_words == '0;
      end
      CODES: begin
        for (int i = 0; i < 8; i++) begin
          if ({1'b0, code_word, 3'(i)} < coded[layer]) begin
            source_data[8 * i +: 8] = {1'b0, codes[layer][{code_word, 3'(i)}]};
          end
        end
        source_last = last_layer && 5'(code_word) == code_words - 5'd1;
      end
      default: begin
        source_data = '0;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      word <= HEADER;
      layer <= 1'b0;
      code_word <= '0;
    end else if (source_take) begin
      case (word)
        HEADER: begin
          word <= PORTS_LOW;
        end
        PORTS_LOW: begin
          word <= PORTS_HIGH;
        end
        PORTS_HIGH: begin
          word <= BASES;
        end
        BASES: begin
          word <= LAYER;
        end
        LAYER: begin
          word <= BITMAP_LOW;
        end
        BITMAP_LOW: begin
          word <= BITMAP_HIGH;
        end
        BITMAP_HIGH: begin
          code_word <= '0;
          if (code_words != '0) begin
            word <= CODES;
          end else begin
            word <= LAYER;
            layer <= 1'b1;
          end
        end
        CODES: begin
          if (5'(code_word) == code_words - 5'd1) begin
            word <= LAYER;
            layer <= 1'b1;
          end else begin
            code_word <= code_word + 4'd1;
          end
        end
        default: begin
          word <= HEADER;
        end
      endcase
    end
  end

  // output register with skid buffer
  // rpt_tready drives only the load enables of these flops, and the word source waits on the
  // registered skid state instead of the port
  assign out_open = !out_valid || rpt_tready;
  assign last_transfer = out_valid && rpt_tready && out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      record_release <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid <= skid_valid || source_valid;
        out_last <= skid_valid ? skid_last : source_valid && source_last;
        skid_valid <= 1'b0;
      end else if (source_take) begin
        skid_valid <= 1'b1;
        skid_last <= source_last;
      end
      record_release <= last_transfer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_open) begin
      out_data <= skid_valid ? skid_data : source_data;
    end
    if (!skid_valid) begin
      skid_data <= source_data;
    end
  end

  assign rpt_tvalid = out_valid;
  assign rpt_tdata = out_data;
  assign rpt_tlast = out_last;

  // report counters
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_reports <= '0;
      count_errors <= '0;
    end else if (record_release) begin
      count_reports <= count_reports + 16'd1;
      if (error) begin
        count_errors <= count_errors + 16'd1;
      end
    end
  end

  rpt_hold: assert property (@(posedge clk) disable iff (rst)
    rpt_tvalid && !rpt_tready |=> rpt_tvalid && $stable(rpt_tdata) && $stable(rpt_tlast));

endmodule
