// Register file of the hclk domain
module regs #(
  parameter int RING_SLOTS = 64
) (
  input  logic        clk,
  input  logic        reset_n,

  // bus side
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [9:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // settings and requests to the control FSM
  output logic        apply_write,
  output logic        push_write,
  output logic        status_read,
  output logic [15:0] pace_scale,
  output logic [15:0] pace_slack,
  output logic [13:0] max_caplen,
  output logic [3:0]  arcache,
  output logic [2:0]  arprot,
  output logic [31:0] ext_lo,

  // status from the control FSM
  input  logic        apply_busy,
  input  logic        push_busy,
  input  logic        rate_refused,
  input  logic        replay_reset,
  input  logic [1:0]  snap_state,
  input  logic        snap_rate,
  input  logic [8:0]  snap_ext_free,
  input  logic [2:0]  snap_err_cause,
  input  logic [31:0] snap_pkt_count,
  input  logic [15:0] snap_zero_count,
  input  logic [15:0] snap_late_count,
  input  logic        done_event,
  input  logic        error_event,
  input  logic        push_lost_event,

  output logic        irq
);

  localparam logic [9:0] INFO       = 10'h000;
  localparam logic [9:0] CTRL       = 10'h001;
  localparam logic [9:0] STATUS     = 10'h002;
  localparam logic [9:0] PACE_SCALE = 10'h003;
  localparam logic [9:0] PACE_SLACK = 10'h004;
  localparam logic [9:0] MAX_CAPLEN = 10'h005;
  localparam logic [9:0] AXI_ATTR   = 10'h006;
  localparam logic [9:0] EXT_LO     = 10'h008;
  localparam logic [9:0] EXT_HI     = 10'h009;
  localparam logic [9:0] EXT_FREE   = 10'h00A;
  localparam logic [9:0] IRQ_STATUS = 10'h00C;
  localparam logic [9:0] IRQ_ENABLE = 10'h00D;
  localparam logic [9:0] ERR_CAUSE  = 10'h00E;
  localparam logic [9:0] PKT_COUNT  = 10'h010;
  localparam logic [9:0] ZERO_COUNT = 10'h011;
  localparam logic [9:0] LATE_COUNT = 10'h012;

  localparam logic [7:0] VERSION = 8'd4;

  logic        ctrl_enable;
  logic        ctrl_rate;
  logic [31:0] ext_hi;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_events;
  logic [2:0]  irq_clear;

  // write and read strobes
  assign apply_write = reg_write && reg_index == CTRL && reg_wdata[31];
  assign push_write  = reg_write && reg_index == EXT_HI;
  assign status_read = reg_read && reg_index == STATUS;

  // settings
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_rate   <= 1'b0;
      pace_scale  <= 16'd0;
      pace_slack  <= 16'd256;
      max_caplen  <= 14'd9600;
      arcache     <= 4'h3;
      arprot      <= 3'h0;
      ext_lo      <= 32'd0;
      ext_hi      <= 32'd0;
      irq_enable  <= 3'b000;
    end else if (reg_write) begin
      case (reg_index)
        CTRL: begin
          ctrl_enable <= reg_wdata[0];
          ctrl_rate   <= reg_wdata[1];
        end
        PACE_SCALE: pace_scale <= reg_wdata[15:0];
        PACE_SLACK: pace_slack <= reg_wdata[15:0];
        MAX_CAPLEN: max_caplen <= reg_wdata[13:0];
        AXI_ATTR: begin
          arcache <= reg_wdata[3:0];
          arprot  <= reg_wdata[6:4];
        end
        EXT_LO: ext_lo <= reg_wdata;
        EXT_HI: ext_hi <= reg_wdata;
        IRQ_ENABLE: irq_enable <= reg_wdata[2:0];
        default: ;
      endcase
    end
  end

  // Interrupt status. A new event sets its bit even when the same cycle writes 1 to
  // clear it.
  assign irq_events = {push_lost_event, error_event, done_event};
  assign irq_clear  = (reg_write && reg_index == IRQ_STATUS) ? reg_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read mux
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_index)
      INFO:       reg_rdata = {16'd0, VERSION, 8'(RING_SLOTS)};
      CTRL:       reg_rdata = {30'd0, ctrl_rate, ctrl_enable};
      STATUS:     reg_rdata = {25'd0, replay_reset, rate_refused, push_busy, apply_busy, snap_rate, snap_state};
      PACE_SCALE: reg_rdata = {16'd0, pace_scale};
      PACE_SLACK: reg_rdata = {16'd0, pace_slack};
      MAX_CAPLEN: reg_rdata = {18'd0, max_caplen};
      AXI_ATTR:   reg_rdata = {25'd0, arprot, arcache};
      EXT_LO:     reg_rdata = ext_lo;
      EXT_HI:     reg_rdata = ext_hi;
      EXT_FREE:   reg_rdata = {23'd0, snap_ext_free};
      IRQ_STATUS: reg_rdata = {29'd0, irq_status};
      IRQ_ENABLE: reg_rdata = {29'd0, irq_enable};
      ERR_CAUSE:  reg_rdata = {29'd0, snap_err_cause};
      PKT_COUNT:  reg_rdata = snap_pkt_count;
      ZERO_COUNT: reg_rdata = {16'd0, snap_zero_count};
      LATE_COUNT: reg_rdata = {16'd0, snap_late_count};
      default:    reg_rdata = 32'd0;
    endcase
  end

endmodule
