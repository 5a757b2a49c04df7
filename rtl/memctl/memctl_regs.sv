// Register bus on clk_reg and the register file on clk_ctl.
// A frame on the nibble-wide bus is an address beat followed by two data
// beats, low nibble first. Every access is carried to clk_ctl by a four-phase
// request and acknowledge, and the bus holds off until it completes.
module memctl_regs #(
  parameter int QW = 5
) (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_stop_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_data,
  output logic        reg_ready,
  output logic [3:0]  reg_rdata,

  input  logic        clk_ctl,
  input  logic        ctl_rst_n,
  output logic [7:0]  t_rcd,
  output logic [7:0]  t_rp,
  output logic [7:0]  t_ras,
  output logic [7:0]  t_wr,
  output logic [7:0]  t_rfc,
  output logic [7:0]  refresh_interval,
  output logic [QW:0] watermark,
  input  logic [QW:0] write_fill,
  input  logic [15:0] count_read,
  input  logic [15:0] count_write,
  input  logic [15:0] count_activate,
  input  logic [15:0] count_refresh
);

  typedef enum logic [2:0] {
    IDLE, DATA_LOW, DATA_HIGH, WAIT_ACK, RETURN_LOW, RETURN_HIGH
  } bus_state_t;

  bus_state_t state;
  logic       request, acknowledge, acknowledge_seen, request_seen;
  logic       access_write;
  logic [3:0] access_addr;
  logic [7:0] access_wdata, access_rdata, read_hold;
  logic       ready, beat;

  // The bus side takes its reset at clk_reg edges, and reg_ready stops at
  // once on the asynchronous copy. A beat in between still moves the state
  // but raises no request, because the master saw it refused.
  assign reg_ready = ready && reg_stop_n;
  assign beat      = reg_valid && ready;

  // bus side
  always_ff @(posedge clk_reg or negedge reg_rst_n)
    if (!reg_rst_n) begin
      state        <= IDLE;
      request      <= 1'b0;
      access_rdata <= '0;
    end else begin
      case (state)
        IDLE:
          if (beat) begin
            if (reg_write) begin
              state <= DATA_LOW;
            end else begin
              request <= reg_stop_n;
              state   <= WAIT_ACK;
            end
          end
        DATA_LOW:
          if (beat) state <= DATA_HIGH;
        DATA_HIGH:
          if (beat) begin
            request <= reg_stop_n;
            state   <= WAIT_ACK;
          end
        WAIT_ACK:
          if (acknowledge_seen) begin
            request      <= 1'b0;
            access_rdata <= read_hold;
            state        <= access_write ? IDLE : RETURN_LOW;
          end
        RETURN_LOW:
          if (beat) state <= RETURN_HIGH;
        RETURN_HIGH:
          if (beat) state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // A new frame waits until the last acknowledge has fallen.
  always_comb
    case (state)
      IDLE:        ready = !acknowledge_seen;
      DATA_LOW,
      DATA_HIGH,
      RETURN_LOW,
      RETURN_HIGH: ready = 1'b1;
      default:     ready = 1'b0;
    endcase

  assign reg_rdata = (state == RETURN_HIGH) ? access_rdata[7:4] : access_rdata[3:0];

  // The access words have no reset. A bus reset would otherwise change them
  // under a write that clk_ctl is committing.
  always_ff @(posedge clk_reg)
    if (beat)
      case (state)
        IDLE: begin
          access_write <= reg_write;
          access_addr  <= reg_data;
        end
        DATA_LOW:  access_wdata[3:0] <= reg_data;
        DATA_HIGH: access_wdata[7:4] <= reg_data;
        default: ;
      endcase

  // The acknowledge is taken as high out of reset, so that a new request
  // waits until the acknowledge of an aborted one has fallen.
  memctl_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk(clk_reg), .rst_n(reg_rst_n), .d(acknowledge), .q(acknowledge_seen)
  );

  // Register side. The handshake and read_hold have no reset, so that an
  // access caught by a controller reset still completes with a whole value
  // (the old one, if the acknowledge had already risen). An access that
  // arrives during the reset waits for its end.
  logic serve;

  memctl_sync u_req_sync (
    .clk(clk_ctl), .rst_n(1'b1), .d(request), .q(request_seen)
  );

  assign serve = request_seen && !acknowledge && ctl_rst_n;

  always_ff @(posedge clk_ctl)
    if (!request_seen) acknowledge <= 1'b0;
    else if (serve)    acknowledge <= 1'b1;

  always_ff @(posedge clk_ctl)
    if (serve && !access_write)
      case (access_addr)
        4'h0: read_hold <= t_rcd;
        4'h1: read_hold <= t_rp;
        4'h2: read_hold <= t_ras;
        4'h3: read_hold <= t_wr;
        4'h4: read_hold <= t_rfc;
        4'h5: read_hold <= refresh_interval;
        4'h6: read_hold <= 8'(watermark);
        4'h7: read_hold <= 8'(write_fill);
        4'h8: read_hold <= count_read[7:0];
        4'h9: read_hold <= count_read[15:8];
        4'ha: read_hold <= count_write[7:0];
        4'hb: read_hold <= count_write[15:8];
        4'hc: read_hold <= count_activate[7:0];
        4'hd: read_hold <= count_activate[15:8];
        4'he: read_hold <= count_refresh[7:0];
        default: read_hold <= count_refresh[15:8];
      endcase

  // Refresh range. While refresh runs, tRFC + tRCD + REFRESH_MARGIN must
  // not exceed 16 REFI, or refresh could close every new row before its
  // column command. A write that would break the range is clamped to the
  // nearest value that keeps it, so the range holds after every write.
  localparam int REFRESH_MARGIN = 8;

  logic [12:0] refresh_cycles, rcd_limit, rfc_limit;
  logic [9:0]  refresh_need;

  assign refresh_cycles = {1'b0, refresh_interval, 4'd0};
  assign refresh_need   = 10'(t_rfc) + 10'(t_rcd) + 10'(REFRESH_MARGIN);
  assign rcd_limit      = refresh_cycles - 13'(t_rfc) - 13'(REFRESH_MARGIN);
  assign rfc_limit      = refresh_cycles - 13'(t_rcd) - 13'(REFRESH_MARGIN);

  always_ff @(posedge clk_ctl or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      t_rcd            <= 8'd3;
      t_rp             <= 8'd3;
      t_ras            <= 8'd6;
      t_wr             <= 8'd4;
      t_rfc            <= 8'd8;
      refresh_interval <= 8'd32;
      watermark        <= (QW+1)'((3 << QW) / 4);
    end else if (serve) begin
      if (access_write)
        case (access_addr)
          4'h0: t_rcd            <= refresh_interval != 0 && 13'(access_wdata) > rcd_limit
                                      ? 8'(rcd_limit) : access_wdata;
          4'h1: t_rp             <= access_wdata;
          4'h2: t_ras            <= access_wdata;
          4'h3: t_wr             <= access_wdata;
          4'h4: t_rfc            <= refresh_interval != 0 && 13'(access_wdata) > rfc_limit
                                      ? 8'(rfc_limit) : access_wdata;
          4'h5: refresh_interval <= access_wdata != 0 && {access_wdata, 4'd0} < 12'(refresh_need)
                                      ? 8'((refresh_need + 10'd15) >> 4) : access_wdata;
          4'h6: watermark        <= access_wdata[QW:0];
          default: ;
        endcase
    end

endmodule
