// Register bus on clk_reg and the register file on clk.
// A frame is an address beat and, for a write, two data beats, low nibble
// first. The access then crosses to clk as a four-phase request and
// acknowledge, and a read returns two beats once it is acknowledged.
module dsp_regs #(
  parameter int CHANNELS = 3,
  parameter int MAX_TAPS = 240
) (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_data,
  output logic        reg_ready,
  output logic [3:0]  reg_rdata,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        run,
  output logic [7:0]  taps_m1,
  output logic [4:0]  shift,
  output logic        coef_go,
  output logic        coef_write,
  output logic [1:0]  coef_sel,
  output logic [7:0]  coef_addr,
  output logic [15:0] coef_wdata,
  input  logic [15:0] coef_rdata,
  input  logic        busy,
  input  logic        waiting,
  input  logic        block_done,
  input  logic        saturated
);

  typedef enum logic [2:0] {
    ADDRESS, LOW, HIGH, REQUEST, RETURN_LOW, RETURN_HIGH
  } frame_t;

  frame_t     frame;
  logic       beat, request, acknowledge, request_seen, acknowledge_seen;
  logic       access_write;
  logic [3:0] access_addr;
  logic [7:0] access_wdata, access_rdata, read_hold;

  assign beat = reg_valid && reg_ready;

  // bus side
  always_ff @(posedge clk_reg or negedge reg_rst_n)
    if (!reg_rst_n) begin
      frame        <= ADDRESS;
      request      <= 1'b0;
      access_rdata <= '0;
    end else begin
      unique case (frame)
        ADDRESS:
          if (beat) begin
            request <= !reg_write;
            frame   <= reg_write ? LOW : REQUEST;
          end
        LOW:
          if (beat) frame <= HIGH;
        HIGH:
          if (beat) begin
            request <= 1'b1;
            frame   <= REQUEST;
          end
        REQUEST:
          if (acknowledge_seen) begin
            request      <= 1'b0;
            access_rdata <= read_hold;
            frame        <= access_write ? ADDRESS : RETURN_LOW;
          end
        RETURN_LOW:
          if (beat) frame <= RETURN_HIGH;
        RETURN_HIGH:
          if (beat) frame <= ADDRESS;
        default:
          frame <= ADDRESS;
      endcase
    end

  // The access words have no reset, because the register file reads them
  // until it acknowledges, and a bus reset in that window would store a mix
  // of two words. They change only on beats, which wait for the acknowledge.
  always_ff @(posedge clk_reg)
    if (beat)
      unique case (frame)
        ADDRESS: begin
          access_write <= reg_write;
          access_addr  <= reg_data;
        end
        LOW:     access_wdata[3:0] <= reg_data;
        HIGH:    access_wdata[7:4] <= reg_data;
        default: ;
      endcase

  // A new frame waits for the last acknowledge to fall.
  always_comb
    unique case (frame)
      ADDRESS:     reg_ready = !acknowledge_seen;
      REQUEST:     reg_ready = 1'b0;
      default:     reg_ready = 1'b1;
    endcase

  assign reg_rdata = frame == RETURN_HIGH ? access_rdata[7:4] : access_rdata[3:0];

  // The acknowledge counts as high out of reset, so that a request can
  // never meet the acknowledge of one that a reset cut short.
  dsp_sync #(.INIT(1'b1)) u_ack_sync (
    .clk(clk_reg), .rst_n(reg_rst_n), .d(acknowledge), .q(acknowledge_seen)
  );

  dsp_sync u_req_sync (
    .clk, .rst_n(core_rst_n), .d(request), .q(request_seen)
  );

  // register file
  localparam int MAX_SHIFT = 24;

  logic [7:0] coef_low, blocks, saturations;
  logic [2:0] coef_read;
  logic       serve, coef_access, clear_saturations;

  assign serve       = request_seen && !acknowledge && !coef_go && coef_read == 3'b000;
  assign coef_access = access_addr == 4'h5;
  assign clear_saturations = serve && access_write && access_addr == 4'h8;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      read_hold   <= '0;
      taps_m1     <= 8'd15;
      shift       <= 5'd15;
      coef_go     <= 1'b0;
      coef_write  <= 1'b0;
      coef_sel    <= '0;
      coef_addr   <= '0;
      coef_low    <= '0;
      coef_read   <= '0;
    end else begin
      coef_go   <= 1'b0;
      coef_read <= {coef_read[1:0], coef_go && !coef_write};

      // A coefficient access holds its acknowledge until the SRAM is done.
      // A bus reset may have dropped the request by then, and the bus side
      // must not take a late acknowledge as its next access's, so none is
      // raised for a request that has gone.
      if (coef_read[2]) begin
        read_hold   <= coef_rdata[15:8];
        coef_low    <= coef_rdata[7:0];
        coef_addr   <= coef_addr + 8'd1;
        acknowledge <= request_seen;
      end else if (coef_go && coef_write) begin
        coef_addr   <= coef_addr + 8'd1;
        acknowledge <= request_seen;
      end else if (serve && coef_access) begin
        coef_go    <= 1'b1;
        coef_write <= access_write;
      end else if (serve && access_write) begin
        acknowledge <= 1'b1;
        unique case (access_addr)
          4'h0: taps_m1  <= access_wdata > 8'(MAX_TAPS - 1) ? 8'(MAX_TAPS - 1) : access_wdata;
          4'h1: shift    <= access_wdata > 8'(MAX_SHIFT) ? 5'(MAX_SHIFT) : access_wdata[4:0];
          4'h2: coef_addr <= access_wdata;
          4'h3: coef_sel <= access_wdata > 8'(CHANNELS - 1) ? 2'(CHANNELS - 1) : access_wdata[1:0];
          4'h4: coef_low <= access_wdata;
          default: ;
        endcase
      end else if (serve) begin
        acknowledge <= 1'b1;
        unique case (access_addr)
          4'h0:    read_hold <= taps_m1;
          4'h1:    read_hold <= 8'(shift);
          4'h2:    read_hold <= coef_addr;
          4'h3:    read_hold <= 8'(coef_sel);
          4'h4:    read_hold <= coef_low;
          4'h6:    read_hold <= {5'd0, waiting, busy, run};
          4'h7:    read_hold <= blocks;
          4'h8:    read_hold <= saturations;
          default: read_hold <= '0;
        endcase
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end

  assign coef_wdata = {access_wdata, coef_low};

  // counters
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      blocks      <= '0;
      saturations <= '0;
    end else begin
      if (block_done) blocks <= blocks + 8'd1;
      if (clear_saturations)               saturations <= '0;
      else if (saturated && saturations != 8'hff) saturations <= saturations + 8'd1;
    end

endmodule
