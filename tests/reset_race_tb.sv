`timescale 1ps/1ps
module reset_race_tb;
  import smu_pkg::*;

  localparam int CLK_PERIOD = 941;
  localparam int REG_CLK_PERIOD = 10000;
  localparam int LATE_DELAY = 470;
  localparam int STEP = 40;
  localparam int SWEEP = 31000;
  localparam int RESET_LOW = 40000;
  localparam int CASE_LIMIT = 2000000;
  localparam logic [31:0] BOUNDARY_VALUE = 32'ha5a5_0003;
  localparam logic [31:0] MARKER = ~BOUNDARY_VALUE;

  logic                              clk = 1'b0;
  logic                              reg_clk = 1'b0;
  logic                              rst_n = 1'b1;
  logic                              reg_rst_n = 1'b1;
  logic                              ingest_valid = 1'b0;
  logic [SLICES * SLICE_IN_BITS-1:0] ingest_data = '0;
  logic                              reg_req = 1'b0;
  logic                              reg_write = 1'b0;
  logic [7:0]                        reg_addr = '0;
  logic [31:0]                       reg_wdata = '0;
  logic                              scan_en = 1'b0;
  logic [TOP_CHAINS-1:0]             scan_in = '0;

  logic [SLICES-1:0]                  out_valid;
  logic [SLICES * SLICE_OUT_BITS-1:0] out_data;
  logic                               reg_ack;
  logic [31:0]                        reg_rdata;
  logic [TOP_CHAINS-1:0]              scan_out;

  erodium_smu dut (.*);

  // 0.941176 ns, kept to the picosecond
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // failures
  int cases = 0;
  int returned_before = 0;
  int repeated = 0;
  int failed_cases = 0;
  int edge_failures = 0;
  bit case_failed = 1'b0;
  string case_name = "opening reset";
  string first_failure = "";
  string first_edge_failure = "";

  task automatic fail(string message);
    if (first_failure == "") first_failure = $sformatf("%s: %s", case_name, message);
    case_failed = 1'b1;
  endtask

  task automatic edge_fail(string message);
    if (first_edge_failure == "") first_edge_failure = message;
    edge_failures++;
  endtask

  // domain resets only in the time step of their own clock's edge
  time clk_edge = 0;
  time reg_clk_edge = 0;

  always @(posedge clk) clk_edge = $time;
  always @(posedge reg_clk) reg_clk_edge = $time;

  always @(dut.core_rst)
    if ($time != 0 && $time != clk_edge)
      edge_fail($sformatf("core_rst went %b at %0t ps, %0d ps after a clk edge",
                          dut.core_rst, $time, $time - clk_edge));

  always @(dut.reg_rst)
    if ($time != 0 && $time != reg_clk_edge)
      edge_fail($sformatf("reg_rst went %b at %0t ps, %0d ps after a reg_clk edge",
                          dut.reg_rst, $time, $time - reg_clk_edge));

  // late delivery to the request synchronizer
  // A reset that rose less than LATE_DELAY before an edge reaches these two
  // flops only after it, so they take their next values as if out of reset.
  // The values are forced 1 ps after the edge, once the flops' own updates
  // have landed, and released at once, so that the variables keep them.
  time core_rst_rise = 0;
  int late_edges = 0;
  logic stage1_next;
  logic stage2_next;

  always @(posedge dut.core_rst) core_rst_rise = $time;

  always @(posedge clk) begin
    if (dut.core_rst === 1'b1 && $time - core_rst_rise < LATE_DELAY) begin
      late_edges++;
      stage1_next = dut.u_reg_core.u_request_sync.async_in;
      stage2_next = dut.u_reg_core.u_request_sync.stage1;
      #1;
      force dut.u_reg_core.u_request_sync.stage1 = stage1_next;
      force dut.u_reg_core.u_request_sync.stage2 = stage2_next;
      release dut.u_reg_core.u_request_sync.stage1;
      release dut.u_reg_core.u_request_sync.stage2;
    end
  end

  // read data held through the reset
  // At the first edge that takes the reset every register still holds its
  // value from before, so a load there is allowed; after it none is.
  bit reset_taken = 1'b0;
  bit reset_held;
  logic [31:0] data_before;

  always @(posedge clk) begin
    data_before = dut.core_read_data;
    reset_held = reset_taken && dut.core_rst === 1'b1;
    reset_taken = dut.core_rst === 1'b1;
    #1;
    if (reset_held && dut.core_read_data !== data_before)
      fail($sformatf("core_read_data %h -> %h at the %0t ps clk edge with core_rst high since %0t ps",
                     data_before, dut.core_read_data, $time - 1, core_rst_rise));
  end

  // acknowledge seen by the reg_clk side when the reset acts
  bit reset_acted = 1'b1;
  bit captured = 1'b0;
  time acted_time = 0;

  always @(posedge clk) begin
    if (dut.core_rst === 1'b1 && !reset_acted) begin
      reset_acted = 1'b1;
      acted_time = $time;
      captured = dut.u_reg_host.u_ack_sync.stage1 === 1'b1 || dut.u_reg_host.u_ack_sync.stage2 === 1'b1
                 || dut.u_reg_host.wait_drop === 1'b1 || reg_ack === 1'b1;
    end
  end

  // verdict
  task automatic verdict();
    if (first_failure != "" || first_edge_failure != "") begin
      if (first_failure == "") first_failure = "none";
      if (first_edge_failure == "") first_edge_failure = "none";
      $display("reset-race: FAIL: %0d of %0d cases failed, first %s; %0d domain reset changes off a clock edge, first %s",
               failed_cases, cases, first_failure, edge_failures, first_edge_failure);
      $fatal(1);
    end
    $display("reset-race: PASS: %0d cases, rst_n fall 0 to %0d ps after the request's first clk edge in %0d ps steps, %0d read the value from before the reset and %0d repeated the access; request synchronizer late at %0d edges",
             cases, SWEEP, STEP, returned_before, repeated, late_edges);
    $finish;
  endtask

  time deadline = CASE_LIMIT;

  always #(REG_CLK_PERIOD) begin
    if ($time > deadline) begin
      fail("no end of transfer or reset");
      failed_cases++;
      verdict();
    end
  end

  // register port, four-phase handshake
  task automatic transfer(input bit write, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = ADDR_BOUNDARY;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    read_data = reg_rdata;

    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // one read with rst_n falling at a given time after the request arrives
  task automatic run_case(int offset);
    logic [31:0] unused;
    logic [31:0] read_data;
    time access_edge;
    time fall;
    string access_name;

    // a fall on a clk edge is moved 1 ps later, since zero-delay simulation
    // would order the two at random
    if (offset % CLK_PERIOD == 0) offset++;
    deadline = $time + CASE_LIMIT;
    case_failed = 1'b0;
    case_name = $sformatf("case %0d before the fall", cases);

    transfer(1'b1, BOUNDARY_VALUE, unused);
    if (dut.u_registers.shadow_boundary !== BOUNDARY_VALUE)
      fail($sformatf("boundary %h after the write", dut.u_registers.shadow_boundary));

    // core_read_data holds a marker before the read, so that a load of any
    // value while the reset is held shows as a change
    force dut.u_reg_core.core_read_data = MARKER;
    release dut.u_reg_core.core_read_data;

    access_edge = 0;
    fork
      transfer(1'b0, '0, read_data);

      begin
        @(posedge dut.host_request);
        @(posedge clk);
        fork
          begin
            @(posedge dut.core_ack);
            access_edge = $time;
          end
        join_none
        #(offset);
        fall = $time;
        if (access_edge == 0) access_name = "before core_ack rose";
        else access_name = $sformatf("%0d ps after core_ack rose", fall - access_edge);
        case_name = $sformatf("rst_n fall at %0t ps, %0d ps after the request's first clk edge (clk phase %0d ps, %s)",
                              fall, offset, offset % CLK_PERIOD, access_name);
        reset_acted = 1'b0;
        captured = 1'b0;
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
      end
    join

    wait (dut.core_rst === 1'b0);
    repeat (2) @(posedge clk);

    if (read_data !== BOUNDARY_VALUE && read_data !== 32'h0)
      fail($sformatf("read %h", read_data));
    else if (captured && read_data !== BOUNDARY_VALUE)
      fail($sformatf("read %h although the reg_clk side had the acknowledge when the reset acted at %0t ps",
                     read_data, acted_time));

    if (read_data === BOUNDARY_VALUE) returned_before++;
    else repeated++;
    if (case_failed) failed_cases++;
    cases++;
  endtask

  // opening reset, off both clocks' edges
  initial begin
    #25300;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #100000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (dut.core_rst === 1'b0 && dut.reg_rst === 1'b0);

    for (int offset = 0; offset <= SWEEP; offset += STEP) run_case(offset);
    verdict();
  end

endmodule
