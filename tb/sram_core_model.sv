// Behaviour shared by the SRAM macro models: one-cycle read, bit-masked write, BIST port

module sram_core_model #(
  parameter int    WORDS     = 512,
  parameter int    ADDR_BITS = 9,
  parameter string GROUP     = "g_bank",
  parameter string PLUSARG   = "fault_bank=%d"
) (
  input  wire                 clk,
  input  wire                 men,
  input  wire                 wen,
  input  wire                 ren,
  input  wire [ADDR_BITS-1:0] addr,
  input  wire [31:0]          din,
  input  wire [31:0]          bm,
  input  wire                 bist_clk,
  input  wire                 bist_en,
  input  wire                 bist_men,
  input  wire                 bist_wen,
  input  wire                 bist_ren,
  input  wire [ADDR_BITS-1:0] bist_addr,
  input  wire [31:0]          bist_din,
  input  wire [31:0]          bist_bm,
  output wire [31:0]          dout
);

  logic [31:0] memory [WORDS];
  logic [31:0] data_out;
  bit          fault_on;
  int          fault_address;
  int          fault_bit;
  bit          fault_value;
  bit          enable_prev;
  bit          access_prev;
  int          edges;
  string       path;

  // Instance number from the own path, for example g_bank[3] or g_bank_3_ in a netlist
  function automatic int instance_number(string name, string group);
    int number;
    number = -1;
    for (int i = 0; i + group.len() <= name.len(); i++) begin
      if (name.substr(i, i + group.len() - 1) == group) begin
        int j;
        j = i + group.len();
        while (j < name.len() && (name[j] < "0" || name[j] > "9")) j++;
        if (j < name.len()) begin
          number = 0;
          while (j < name.len() && name[j] >= "0" && name[j] <= "9") begin
            number = number * 10 + (name[j] - "0");
            j++;
          end
        end
      end
    end
    return number;
  endfunction

  // Power-up contents and the planted fault
  initial begin
    int selected;
    path = $sformatf("%m");
    fault_on = 0;
    fault_bit = 5;
    fault_value = 1;
    fault_address = (WORDS == 512) ? 450 : 200;
    enable_prev = 0;
    access_prev = 0;
    edges = 0;
    data_out = 32'h0;
    if ($value$plusargs(PLUSARG, selected))
      fault_on = selected >= 0 && selected == instance_number(path, GROUP);
    // A profile's fault has its own place, so that a run can plant one in a bank as well
    if (GROUP == "g_profile") begin
      void'($value$plusargs("fault_profile_address=%d", fault_address));
      void'($value$plusargs("fault_profile_bit=%d", fault_bit));
      void'($value$plusargs("fault_profile_value=%d", fault_value));
    end else begin
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
    end
    for (int i = 0; i < WORDS; i++)
      memory[i] = $urandom;
    if (fault_on) begin
      memory[fault_address][fault_bit] = fault_value;
      $display("SRAM model %s: stuck-at-%0d on bit %0d of word %0d", path, fault_value, fault_bit, fault_address);
    end
  end

  // The macro takes the BIST port's clock while A_BIST_EN is 1
  wire clk_mux = bist_en ? bist_clk : clk;

  always @(posedge clk_mux) begin
    logic                 port_men;
    logic                 port_wen;
    logic                 port_ren;
    logic [ADDR_BITS-1:0] port_addr;
    logic [31:0]          port_din;
    logic [31:0]          port_bm;
    logic [31:0]          merged;
    bit                   access;

    port_men  = bist_en ? bist_men  : men;
    port_wen  = bist_en ? bist_wen  : wen;
    port_ren  = bist_en ? bist_ren  : ren;
    port_addr = bist_en ? bist_addr : addr;
    port_din  = bist_en ? bist_din  : din;
    port_bm   = bist_en ? bist_bm   : bm;

    // No access on the edges on either side of an A_BIST_EN change; the first
    // edges are skipped because the design may start from any state before its reset
    access = (men && (wen || ren)) || (bist_men && (bist_wen || bist_ren));
    if (edges > 8 && !bench_state_pkg::scan_shifting && !bench_state_pkg::chip_reset_active &&
        bist_en != enable_prev && (access || access_prev))
      $error("SRAM model %s: access within one cycle of an A_BIST_EN change", path);
    enable_prev = bist_en;
    access_prev = access;
    if (edges <= 8)
      edges++;

    if (port_men && port_wen) begin
      merged = (memory[port_addr] & ~port_bm) | (port_din & port_bm);
      if (fault_on && port_addr == fault_address)
        merged[fault_bit] = fault_value;
      memory[port_addr] = merged;
      if (port_ren)
        data_out <= merged;
    end else if (port_men && port_ren) begin
      data_out <= memory[port_addr];
    end
  end

  assign dout = data_out;

endmodule
