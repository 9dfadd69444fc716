`timescale 1ns / 1ps

// Four-state run: no control output of the sampler is unknown after reset
module xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.518;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam integer WINDOWS = 300;

  reg clk;
  reg cfg_clk;
  reg rst_n;
  reg cfg_rst_n;
  reg [63:0] adc_data;
  reg adc_valid;
  reg cfg_req;
  reg cfg_write;
  reg [15:0] cfg_addr;
  reg [31:0] cfg_wdata;
  wire [47:0] adc_trim;
  wire [63:0] cs_data;
  wire cs_valid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;

  esm_sampler dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_trim(adc_trim),
    .cs_data(cs_data),
    .cs_valid(cs_valid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks at unrelated phases

  initial begin
    clk = 0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 0;
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Output checks, half a cycle after each edge once both resets are released

  reg checking;
  integer errors;
  integer checked_acks;
  integer checked_windows;

  // Unknown cycles and the last one, for each output
  integer unknown_cycles [0:5];
  real last_unknown_ns [0:5];
  integer output_index;

  task report_unknown(input integer index);
    begin
      errors = errors + 1;
      unknown_cycles[index] = unknown_cycles[index] + 1;
      last_unknown_ns[index] = $realtime;
    end
  endtask

  always @(negedge clk) if (checking) begin
    if (^cs_valid === 1'bx) report_unknown(0);
    if (^adc_trim === 1'bx) report_unknown(1);
    if (^scan_out === 1'bx) report_unknown(2);
    if (cs_valid === 1'b1) begin
      checked_windows = checked_windows + 1;
      if (^cs_data === 1'bx) report_unknown(3);
    end
  end

  always @(negedge cfg_clk) if (checking) begin
    if (^cfg_ack === 1'bx) report_unknown(4);
    if (cfg_ack === 1'b1) begin
      checked_acks = checked_acks + 1;
      if (^cfg_rdata === 1'bx) report_unknown(5);
    end
  end

  function [8*9-1:0] output_name(input integer index);
    case (index)
      0: output_name = "cs_valid";
      1: output_name = "adc_trim";
      2: output_name = "scan_out";
      3: output_name = "cs_data";
      4: output_name = "cfg_ack";
      default: output_name = "cfg_rdata";
    endcase
  endfunction

  // One register access by the four-phase handshake

  task access(input write, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge cfg_clk);
      cfg_write <= write;
      cfg_addr <= address;
      cfg_wdata <= data;
      cfg_req <= 1'b1;
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < 40) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (cfg_ack !== 1'b1) begin
        errors = errors + 1;
        $display("XCHECK FAIL %.1f ns: no cfg_ack for address 0x%h", $realtime, address);
      end
      cfg_req <= 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 40) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
    end
  endtask

  // Samples: a burst of valid windows, then idle

  integer window;

  initial begin
    adc_data = 64'd0;
    adc_valid = 1'b0;
    wait (checking);
    repeat (20) @(posedge clk);
    for (window = 0; window < WINDOWS; window = window + 1) begin
      @(posedge clk);
      adc_data <= {$random, $random};
      adc_valid <= (window % 7) != 3;
    end
    @(posedge clk);
    adc_valid <= 1'b0;
  end

  // Both resets asserted from the start, released apart, then register traffic

  initial begin
    errors = 0;
    for (output_index = 0; output_index < 6; output_index = output_index + 1)
      unknown_cycles[output_index] = 0;
    checked_acks = 0;
    checked_windows = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;

    #(RESET_NS);
    cfg_rst_n = 1'b1;
    #(CLK_PERIOD_NS * 3.5);
    rst_n = 1'b1;
    checking = 1'b1;

    // A write first, so that cfg_rdata is checked after a write with no read before it
    access(1'b1, 16'h0033, 32'd17);
    access(1'b0, 16'h0000, 32'd0);
    access(1'b0, 16'h0003, 32'd0);
    access(1'b1, 16'h0033, 32'd17);
    access(1'b0, 16'h0033, 32'd0);
    access(1'b1, 16'h0004, 32'd64);
    access(1'b1, 16'h0002, 32'd5);
    access(1'b0, 16'h0028, 32'd0);
    access(1'b0, 16'h1005, 32'd0);
    access(1'b0, 16'h2000, 32'd0);
    access(1'b0, 16'h0100, 32'd0);
    access(1'b0, 16'h0101, 32'd0);
    repeat (400) @(posedge clk);
    access(1'b0, 16'h0003, 32'd0);
    access(1'b0, 16'h0040, 32'd0);
    access(1'b0, 16'h0005, 32'd0);
    repeat (20) @(posedge clk);

    for (output_index = 0; output_index < 6; output_index = output_index + 1)
      if (unknown_cycles[output_index] > 0)
        $display("XCHECK FAIL: %0s unknown in %0d checked cycles, the last at %.1f ns",
                 output_name(output_index), unknown_cycles[output_index], last_unknown_ns[output_index]);
    $display("FIGURE xcheck_acks %0d", checked_acks);
    $display("FIGURE xcheck_valid_cycles %0d", checked_windows);
    if (checked_acks == 0 || checked_windows == 0) begin
      $display("XCHECK FAIL: no acknowledge or no valid output was seen, so nothing was checked");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XCHECK PASS: no control output unknown after reset");
    else
      $display("XCHECK FAIL: %0d unknown values or missing acknowledges", errors);
    $finish;
  end

endmodule
