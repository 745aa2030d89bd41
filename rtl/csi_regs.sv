module csi_regs (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               commit_valid,
  output csi_pkg::settings_t staged,
  input  logic               commit_busy,
  input  logic [15:0]        count_reports,
  input  logic [15:0]        count_errors
);

  import csi_pkg::*;

  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0011;
  localparam logic [15:0] ADDR_REPORTS = 16'h0013;

  logic        req_in;
  logic        req_late;
  logic        access;
  logic        gate_enable;
  logic        gated_clk;
  logic        we_in;
  logic [15:0] addr_in;
  logic [19:0] wdata_in;
  logic        write_refused;
  logic        commit_refused;
  logic        commit_held;
  logic        busy;
  logic        staged_row;
  logic        write_access;
  logic        settings_write;
  logic        commit_write;
  logic        status_write;
  logic [2:0]  point_count;
  logic        settings_ok;
  logic        launch_held;
  logic [31:0] read_value;

  // request handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      req_in <= 1'b0;
      req_late <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_in <= reg_req;
      req_late <= req_in;
      reg_ack <= req_late;
    end
  end

  assign access = req_late & ~reg_ack;

  // clock gate
  assign gate_enable = rst | req_in | req_late | reg_ack | commit_valid | commit_held;

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // request fields
  // the master holds them until it sees the ack, so taking them one cycle after req_in rises is safe
  always_ff @(posedge gated_clk) begin
    we_in <= reg_we;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata[19:0];
  end

  // decode
  assign busy = commit_valid | commit_busy | commit_held;
  assign staged_row = addr_in[15:4] == 12'h000;
  assign write_access = access & we_in;
  assign settings_write = write_access & staged_row & ~busy;
  assign commit_write = write_access & (addr_in == ADDR_COMMIT) & wdata_in[0];
  assign status_write = write_access & (addr_in == ADDR_STATUS);

  // commit checks
  always_comb begin
    point_count = '0;
    for (int q = 0; q < POINTS; q++) begin
      point_count = point_count + 3'(staged.point_enable[q]);
    end
  end

  assign settings_ok = (point_count >= 3'd2)
                     & (staged.port_limit >= 4'd1) & (staged.port_limit <= 4'd8)
                     & (staged.basis_limit >= 3'd1) & (staged.basis_limit <= 3'd4);

  // staged settings
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      staged <= SETTINGS_DEFAULT;
    end else if (settings_write) begin
      if (addr_in[3]) begin
        staged.weight[addr_in[2:0]] <= wdata_in[15:0];
      end else begin
        case (addr_in[2:0])
          3'h0: begin
            staged.point_enable <= wdata_in[3:0];
          end
          3'h1: begin
            staged.rank2 <= wdata_in[0];
          end
          3'h2: begin
            staged.port_limit <= wdata_in[3:0];
            staged.basis_limit <= wdata_in[10:8];
          end
          3'h3: begin
            staged.basis_offset <= wdata_in[3:0];
            staged.scale_shift <= wdata_in[11:8];
          end
          3'h4: begin
            staged.penalty <= wdata_in[19:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // status and commit
  // a commit written in the cycle that a held one starts merges with it, as the staged set cannot change
  // while busy
  assign launch_held = commit_held & ~commit_busy;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_refused <= 1'b0;
      commit_refused <= 1'b0;
      commit_held <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      if (write_access & staged_row & busy) begin
        write_refused <= 1'b1;
      end else if (status_write & wdata_in[1]) begin
        write_refused <= 1'b0;
      end

      if (commit_write & ~settings_ok) begin
        commit_refused <= 1'b1;
      end else if (status_write & wdata_in[2]) begin
        commit_refused <= 1'b0;
      end

      if (launch_held) begin
        commit_held <= 1'b0;
      end else if (commit_write & settings_ok & busy) begin
        commit_held <= 1'b1;
      end

      commit_valid <= launch_held | (commit_write & settings_ok & ~busy);
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (staged_row & addr_in[3]) begin
      read_value[15:0] = staged.weight[addr_in[2:0]];
    end else if (staged_row) begin
      case (addr_in[2:0])
        3'h0: begin
          read_value[3:0] = staged.point_enable;
        end
        3'h1: begin
          read_value[0] = staged.rank2;
        end
        3'h2: begin
          read_value[3:0] = staged.port_limit;
          read_value[10:8] = staged.basis_limit;
        end
        3'h3: begin
          read_value[3:0] = staged.basis_offset;
          read_value[11:8] = staged.scale_shift;
        end
        3'h4: begin
          read_value[19:0] = staged.penalty;
        end
        default: begin
        end
      endcase
    end else if (addr_in == ADDR_STATUS) begin
      read_value[2:0] = {commit_refused, write_refused, busy};
    end else if (addr_in == ADDR_REPORTS) begin
      read_value = {count_errors, count_reports};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (access & ~we_in) begin
      reg_rdata <= read_value;
    end else if (~req_late) begin
      reg_rdata <= '0;
    end
  end

endmodule
