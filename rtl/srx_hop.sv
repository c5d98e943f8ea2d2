// Hop unit: slot strobe, link addresses, channel map and hop kernel.
module srx_hop (
  input  logic        clk,
  input  logic        kernel_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lc_slot_start,
  input  logic        lc_slot_kind,
  input  logic [27:0] lc_slot_clk,
  output logic        lc_hop_valid,
  output logic [6:0]  lc_hop_channel,
  output logic        slot_start,
  output logic        slot_kind,
  output logic [27:0] slot_clk,
  input  logic        ctrl_afh_en,
  output logic        hop_clk_en,
  output logic [7:0]  phone_uap,
  output logic [7:0]  relay_uap,
  input  logic        bus_wr,
  input  logic        bus_rd,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata
);

  localparam logic [7:0] ADDR_PHONE_ADDR = 8'h10;
  localparam logic [7:0] ADDR_RELAY_ADDR = 8'h11;
  localparam logic [7:0] ADDR_AFH_MAP0   = 8'h12;
  localparam logic [7:0] ADDR_AFH_MAP1   = 8'h13;
  localparam logic [7:0] ADDR_AFH_MAP2   = 8'h14;
  localparam logic [7:0] ADDR_HOP_LAST   = 8'h15;

  // SLOT STROBE PORT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= lc_slot_start;
    end
  end

  logic control_clk;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kind <= 1'b0;
      slot_clk <= '0;
    end else begin
      if (lc_slot_start) begin
        slot_kind <= lc_slot_kind;
        slot_clk <= lc_slot_clk;
      end
    end
  end

  // REGISTER SLICE
  logic [31:0] phone_addr;
  logic [31:0] relay_addr;
  logic [78:0] afh_map;
  logic [31:0] read_value;
  logic        slice_write;

  assign slice_write = bus_wr;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phone_addr <= '0;
      relay_addr <= '0;
      afh_map <= '1;
    end else if (bus_wr) begin
      case (bus_addr)
        ADDR_PHONE_ADDR: phone_addr <= bus_wdata;
        ADDR_RELAY_ADDR: relay_addr <= bus_wdata;
        ADDR_AFH_MAP0:   afh_map[31:0] <= bus_wdata;
        ADDR_AFH_MAP1:   afh_map[63:32] <= bus_wdata;
        ADDR_AFH_MAP2:   afh_map[78:64] <= bus_wdata[14:0];
        default:         ;
      endcase
    end
  end

  always_comb begin
    case (bus_addr)
      ADDR_PHONE_ADDR: read_value = phone_addr;
      ADDR_RELAY_ADDR: read_value = relay_addr;
      ADDR_AFH_MAP0:   read_value = afh_map[31:0];
      ADDR_AFH_MAP1:   read_value = afh_map[63:32];
      ADDR_AFH_MAP2:   read_value = {17'd0, afh_map[78:64]};
      ADDR_HOP_LAST:   read_value = {25'd0, lc_hop_channel};
      default:         read_value = '0;
    endcase
  end

  logic read_write;

  assign read_write = bus_rd || (bus_rdata != '0);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else begin
      bus_rdata <= bus_rd ? read_value : '0;
    end
  end

  assign phone_uap = phone_addr[31:24];
  assign relay_uap = relay_addr[31:24];

  // HOP KERNEL
  logic [27:0] link_address;
  logic        kernel_done;
  logic [6:0]  kernel_channel;

  assign link_address = slot_kind ? relay_addr[27:0] : phone_addr[27:0];

  srx_hop_kernel u_kernel (
    .clk      (kernel_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (slot_start),
    .slot_clk (slot_clk[27:1]),
    .address  (link_address),
    .afh_en   (ctrl_afh_en),
    .afh_map  (afh_map),
    .done     (kernel_done),
    .channel  (kernel_channel)
  );

  // KERNEL CLOCK AND RESULT
  // A strobe in the cycle that the kernel finishes restarts it, and the
  // finished channel is dropped, so that only the last strobe is answered.
  logic busy;
  logic answer;

  logic result_write;

  assign answer = busy && kernel_done && !slot_start;
  assign hop_clk_en = slot_start || busy;
  assign result_write = slot_start || busy || lc_hop_valid;

  logic control_change;

  assign control_change = lc_slot_start | slice_write | read_write | result_write;

  // Control clock gate
  srx_clock_gate u_control_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (control_change),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lc_hop_valid <= 1'b0;
      lc_hop_channel <= '0;
    end else begin
      busy <= slot_start || (busy && !kernel_done);
      lc_hop_valid <= answer;
      if (answer) begin
        lc_hop_channel <= kernel_channel;
      end
    end
  end

endmodule
