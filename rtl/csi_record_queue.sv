module csi_record_queue #(
  parameter int CANDIDATES = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic record_open,
  input  logic [1:0] record_entry,
  input  csi_pkg::settings_t record_settings,
  output logic record_free,
  input  logic record_ports_valid,
  input  logic [1:0] record_ports_point,
  input  logic [CANDIDATES-1:0][4:0] record_ports,
  input  logic error_valid,
  input  logic [1:0] error_entry,
  input  logic error_flag,
  input  logic record_release,
  input  logic [1:0] token_entry,
  output logic [3:0] token_basis_offset,
  input  logic [1:0] done_entry,
  output logic [3:0] done_scale_shift,
  input  logic [1:0] start_entry,
  output logic [3:0] start_point_enable,
  output logic [3:0] start_port_limit,
  output logic [2:0] start_basis_limit,
  output logic [19:0] start_penalty,
  input  logic [1:0] handoff_entry,
  output logic handoff_rank2,
  output logic [7:0][15:0] handoff_weight,
  output logic [3:0] handoff_scale_shift,
  output logic [3:0] handoff_basis_offset,
  output logic [3:0][CANDIDATES-1:0][4:0] handoff_ports,
  output logic handoff_error
);

  import csi_pkg::*;

  localparam int ENTRIES = 4;

  logic gated_clk;
  logic [ENTRIES-1:0] busy;
  logic [1:0] open_entry;
  logic [1:0] release_entry;

  settings_t settings [ENTRIES];
  logic [3:0][CANDIDATES-1:0][4:0] ports [ENTRIES];
  logic [ENTRIES-1:0] error;

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(rst | record_open | record_ports_valid | error_valid | record_release),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // entry ownership
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= '0;
      open_entry <= '0;
      release_entry <= '0;
    end else begin
      if (record_open) begin
        busy[open_entry] <= 1'b1;
        open_entry <= open_entry + 2'd1;
      end
      if (record_release) begin
        busy[release_entry] <= 1'b0;
        release_entry <= release_entry + 2'd1;
      end
    end
  end

  assign record_free = ~busy[open_entry];

  // entry contents
  always_ff @(posedge gated_clk) begin
    if (record_open) begin
      settings[record_entry] <= record_settings;
    end
    if (record_ports_valid) begin
      ports[record_entry][record_ports_point] <= record_ports;
    end
    if (error_valid) begin
      error[error_entry] <= error_flag;
    end
  end

  // read ports
  assign token_basis_offset = settings[token_entry].basis_offset;
  assign done_scale_shift = settings[done_entry].scale_shift;

  assign start_point_enable = settings[start_entry].point_enable;
  assign start_port_limit = settings[start_entry].port_limit;
  assign start_basis_limit = settings[start_entry].basis_limit;
  assign start_penalty = settings[start_entry].penalty;

  assign handoff_rank2 = settings[handoff_entry].rank2;
  assign handoff_weight = settings[handoff_entry].weight;
  assign handoff_scale_shift = settings[handoff_entry].scale_shift;
  assign handoff_basis_offset = settings[handoff_entry].basis_offset;
  assign handoff_ports = ports[handoff_entry];
  assign handoff_error = error[handoff_entry];

  // ingest opens entries in order and never one that is still held
  assert property (@(posedge clk) disable iff (rst !== 1'b0) record_open |-> record_entry == open_entry && !busy[open_entry]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) record_release |-> busy[release_entry]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) record_ports_valid |-> busy[record_entry]);

endmodule
