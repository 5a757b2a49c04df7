// Register bus and register file: control, error counters and status
module ecc_regs #(
  parameter int AW     = 5,
  parameter int R      = 9,
  parameter int LANE_W = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [3:0]        reg_data,
  output logic              reg_ready,
  output logic [3:0]        reg_rdata,

  output logic              scrub_enable,
  output logic [7:0]        scrub_gap,
  input  logic [LANE_W:0]   scrub_corrected,
  input  logic [LANE_W:0]   scrub_uncorrectable,
  input  logic [LANE_W:0]   host_corrected,
  input  logic [LANE_W:0]   host_uncorrectable,
  input  logic              pass_end,
  input  logic [AW-1:0]     error_address,
  input  logic [R-1:0]      error_syndrome,
  input  logic              error_uncorrectable,
  input  logic              error_held,
  output logic              error_release
);

  typedef enum logic [1:0] {IDLE, LOW, HIGH} bus_state_t;

  bus_state_t  state;
  logic        beat, access_write, write_now, read_now;
  logic [3:0]  access_addr, data_low;
  logic [7:0]  read_hold, write_value, value;
  logic [2:0]  status;
  logic [7:0]  passes;
  logic        any_corrected, any_uncorrectable;

  // counters in address order: SCORR, SUNC, HCORR, HUNC
  logic [15:0]     count [4];
  logic [15:0]     shadow [4];
  logic [LANE_W:0] events [4];

  assign events = '{scrub_corrected, scrub_uncorrectable, host_corrected, host_uncorrectable};

  assign reg_ready   = rst_n;
  assign beat        = reg_valid && reg_ready;
  assign read_now    = state == IDLE && beat && !reg_write;
  assign write_now   = state == HIGH && beat && access_write;
  assign write_value = {reg_data, data_low};

  // register read, at the address beat
  always_comb
    case (reg_data)
      4'h0:    value = {7'd0, scrub_enable};
      4'h1:    value = scrub_gap;
      4'h2:    value = {5'd0, status};
      4'h3:    value = passes;
      4'h4:    value = count[0][7:0];
      4'h5:    value = shadow[0][15:8];
      4'h6:    value = count[1][7:0];
      4'h7:    value = shadow[1][15:8];
      4'h8:    value = count[2][7:0];
      4'h9:    value = shadow[2][15:8];
      4'ha:    value = count[3][7:0];
      4'hb:    value = shadow[3][15:8];
      4'hc:    value = 8'(error_address);
      4'hd:    value = 8'(error_syndrome);
      4'he:    value = {error_uncorrectable, error_held, 6'(error_syndrome >> 8)};
      default: value = 8'd0;
    endcase

  // bus frames
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      access_write <= 1'b0;
      access_addr  <= '0;
      data_low     <= '0;
      read_hold    <= '0;
    end else if (beat)
      case (state)
        IDLE: begin
          access_write <= reg_write;
          access_addr  <= reg_data;
          read_hold    <= value;
          state        <= LOW;
        end
        LOW: begin
          data_low <= reg_data;
          state    <= HIGH;
        end
        default: state <= IDLE;
      endcase

  always_comb
    if (access_write) reg_rdata = 4'd0;
    else if (state == LOW) reg_rdata = read_hold[3:0];
    else if (state == HIGH) reg_rdata = read_hold[7:4];
    else reg_rdata = 4'd0;

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scrub_enable <= 1'b1;
      scrub_gap    <= '0;
    end else if (write_now) begin
      if (access_addr == 4'h0) scrub_enable <= write_value[0];
      if (access_addr == 4'h1) scrub_gap <= write_value;
    end

  // status
  assign any_corrected     = scrub_corrected != 0 || host_corrected != 0;
  assign any_uncorrectable = scrub_uncorrectable != 0 || host_uncorrectable != 0;
  assign error_release     = write_now && access_addr == 4'h2 && write_value[1:0] != 0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      status <= '0;
      passes <= '0;
    end else begin
      status <= (write_now && access_addr == 4'h2 ? status & ~write_value[2:0] : status)
              | {pass_end, any_uncorrectable, any_corrected};
      passes <= passes + pass_end;
    end

  // Counters saturate. A read of the low byte latches the whole count, the
  // high byte reads the latched value, and a write takes the latched value
  // off, so that events counted after the read survive the clear.
  for (genvar i = 0; i < 4; i++) begin : g_count
    logic        selected;
    logic [16:0] next;

    assign selected = access_addr[3:1] == 3'(2 + i);
    assign next     = 17'(count[i]) - (write_now && selected ? 17'(shadow[i]) : 17'd0) + 17'(events[i]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        count[i]  <= '0;
        shadow[i] <= '0;
      end else begin
        count[i] <= next[16] ? 16'hffff : next[15:0];
        if (read_now && reg_data == 4'(4 + 2 * i)) shadow[i] <= count[i];
        else if (write_now && selected) shadow[i] <= '0;
      end
  end

endmodule
