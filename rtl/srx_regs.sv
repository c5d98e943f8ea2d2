// Register port, register bus, control and interrupt registers.
module srx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        bus_wr,
  output logic        bus_rd,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] sync_rdata,
  input  logic [31:0] hop_rdata,
  input  logic [31:0] trk_rdata,
  output logic        ctrl_rx_en,
  output logic        ctrl_edr,
  output logic        ctrl_afh_en,
  output logic        ctrl_merge_en,
  output logic        ctrl_request_en,
  input  logic        irq_lost,
  input  logic        irq_store_full,
  input  logic        irq_evt_ovf,
  input  logic        irq_gap,
  input  logic        irq_merge_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4A53_5258;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;

  // REQUEST PORT
  // The address and data registers at the port also drive the bus. They
  // hold from the cycle a request is taken until the units have used them.
  logic request;
  logic write;
  logic busy;
  logic accept;

  assign accept = request && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      request <= reg_req;
      if (!(accept || bus_wr || bus_rd)) begin
        write <= reg_we;
        bus_addr <= reg_addr;
        bus_wdata <= reg_wdata;
      end
    end
  end

  // ACCESS PIPELINE
  // The requester holds reg_req until it sees reg_ack, so the sample taken
  // in the acknowledge cycle is dropped.
  logic read_done;
  logic write_done;
  logic ack_pending;
  logic ack_holdoff;

  assign busy = bus_wr || bus_rd || read_done || write_done || ack_pending || reg_ack || ack_holdoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_wr <= 1'b0;
      bus_rd <= 1'b0;
      read_done <= 1'b0;
      write_done <= 1'b0;
      ack_pending <= 1'b0;
      reg_ack <= 1'b0;
      ack_holdoff <= 1'b0;
    end else begin
      bus_wr <= accept && write;
      bus_rd <= accept && !write;
      read_done <= bus_rd;
      write_done <= bus_wr;
      ack_pending <= read_done || write_done;
      reg_ack <= ack_pending;
      ack_holdoff <= reg_ack;
    end
  end

  // CONTROL AND INTERRUPT REGISTERS
  logic [4:0] ctrl;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events = {irq_merge_fail, irq_gap, irq_evt_ovf, irq_store_full, irq_lost};
  assign irq_clear = bus_wr && bus_addr == ADDR_IRQ_STATUS ? bus_wdata[4:0] : 5'd0;

  logic control_write;

  assign control_write = bus_wr;

  logic register_clk;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 5'h1F;
      irq_enable <= '0;
    end else if (bus_wr) begin
      if (bus_addr == ADDR_CTRL) begin
        ctrl <= bus_wdata[4:0];
      end
      if (bus_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= bus_wdata[4:0];
      end
    end
  end

  // An event in the cycle of a clearing write keeps its flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      reg_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  assign ctrl_rx_en = ctrl[0];
  assign ctrl_edr = ctrl[1];
  assign ctrl_afh_en = ctrl[2];
  assign ctrl_merge_en = ctrl[3];
  assign ctrl_request_en = ctrl[4];

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] local_rdata;
  logic [31:0] read_data;

  always_comb begin
    case (bus_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {27'd0, ctrl};
      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      default:         read_value = '0;
    endcase
  end

  logic read_write;

  assign read_write = bus_rd || read_done || (local_rdata != '0) || (read_data != '0) || (reg_rdata != '0);

  logic register_change;

  assign register_change = control_write | read_write;

  // Register clock gate
  srx_clock_gate u_register_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (register_change),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Unit read data are taken only in their answer cycle, because a unit may
  // keep its last answer.
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_rdata <= '0;
      read_data <= '0;
      reg_rdata <= '0;
    end else begin
      local_rdata <= bus_rd ? read_value : '0;
      read_data <= read_done ? local_rdata | sync_rdata | hop_rdata | trk_rdata : '0;
      reg_rdata <= read_data;
    end
  end

endmodule
