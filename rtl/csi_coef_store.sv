module csi_coef_store (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [3:0][3:0]       wr_en,
  input  logic [3:0][3:0][7:0]  wr_addr,
  input  logic [3:0][3:0][63:0] wr_data,

  input  logic                  q_rd_req,
  input  logic [1:0]            q_rd_point,
  input  logic [7:0]            q_rd_addr,
  output logic                  q_rd_grant,
  output logic [3:0][63:0]      q_rd_data,

  input  logic                  e_rd_req,
  input  logic [1:0]            e_rd_point,
  input  logic [7:0]            e_rd_addr,
  output logic                  e_rd_grant,
  output logic [3:0][63:0]      e_rd_data
);

  logic gated_clk;

  logic [3:0]            written;
  logic [3:0]            q_read;
  logic [3:0]            e_read;
  logic [3:0][7:0]       read_addr;
  logic [3:0][3:0][63:0] rdata;
  logic [1:0]            q_point;
  logic [1:0]            e_point;

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(rst | q_rd_req | e_rd_req),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // grants
  // Reads of different points go ahead together; only reads of the same point meet, and the quantizer wins.
  for (genvar q = 0; q < 4; q++) begin : g_written
    assign written[q] = |wr_en[q];
  end

  assign q_rd_grant = q_rd_req && !written[q_rd_point];
  assign e_rd_grant = e_rd_req && !written[e_rd_point] && !(q_rd_grant && q_rd_point == e_rd_point);

  // banks
  for (genvar q = 0; q < 4; q++) begin : g_point
    assign q_read[q] = q_rd_grant && q_rd_point == 2'(q);
    assign e_read[q] = e_rd_grant && e_rd_point == 2'(q);
    assign read_addr[q] = q_read[q] ? q_rd_addr : e_rd_addr;

    for (genvar r = 0; r < 4; r++) begin : g_antenna
      csi_sram_256x64 u_bank (
        .clk(clk),
        .ce(wr_en[q][r] | q_read[q] | e_read[q]),
        .we(wr_en[q][r]),
        .addr(wr_en[q][r] ? wr_addr[q][r] : read_addr[q]),
        .wdata(wr_data[q][r]),
        .rdata(rdata[q][r])
      );
    end
  end

  // read data
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      q_point <= '0;
      e_point <= '0;
    end else begin
      if (q_rd_grant)
        q_point <= q_rd_point;
      if (e_rd_grant)
        e_point <= e_rd_point;
    end
  end

  assign q_rd_data = rdata[q_point];
  assign e_rd_data = rdata[e_point];

endmodule
