`timescale 1ns/1ps

module ffn_unit_tb;

  // CLOCKS

  real clk_period = 1.0;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.37;      // keeps hclk edges off the clk grid

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode_pin = 1'b0;  // scan stays off; the test-mode reset run alone raises this

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN

  logic         tok_valid = 1'b0;
  logic         tok_ready;
  logic         tok_last = 1'b0;
  logic [511:0] tok_data = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [10:0]  wgt_addr = '0;
  logic [511:0] wgt_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         res_last;
  logic [511:0] res_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = 3'b000;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [19:0]  scan_out;
  logic         hready_blocked = 1'b0;  // another slave's wait state on the shared hready

  assign hready = hreadyout && !hready_blocked;

  ffn_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .tok_valid (tok_valid),
    .tok_ready (tok_ready),
    .tok_last  (tok_last),
    .tok_data  (tok_data),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_addr  (wgt_addr),
    .wgt_data  (wgt_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_data  (res_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (test_mode_pin),
    .scan_in   (20'b0),
    .scan_out  (scan_out)
  );

  // REGISTER MAP

  localparam logic [11:0] CTRL            = 12'h000;
  localparam logic [11:0] THRESHOLD       = 12'h004;
  localparam logic [11:0] CAP             = 12'h008;
  localparam logic [11:0] STATUS          = 12'h00C;
  localparam logic [11:0] IRQ_MASK        = 12'h010;
  localparam logic [11:0] TOKENS          = 12'h020;
  localparam logic [11:0] CYCLES          = 12'h024;
  localparam logic [11:0] CONFLICT_STALLS = 12'h028;
  localparam logic [11:0] LONE_ISSUES     = 12'h02C;
  localparam logic [11:0] SCALE           = 12'h100;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;

  localparam int CLEARING_CYCLES = 64;
  localparam int CORE_READY_CYCLES = 100;
  localparam int RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int QUIET_EDGE = 3;            // last clk edge after rst_n falls that may transfer

  // RESULTS AND FAILURE

  string test_name = "workload";
  string picker = "base";
  int seed = 1;

  bit failed = 1'b0;

  task automatic fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $finish;
  endtask

  // CASE FILES

  logic [527:0] weight_memory [0:2047];
  logic [515:0] token_memory [0:1023];
  logic [511:0] result_memory [0:4095];
  logic [31:0]  config_memory [0:63];

  int weight_beats = 0;
  int loaded_weights = -1;
  string group_name = "";

  string case_folder = "tests/cases";

  function automatic string case_path(input string name);
    return {case_folder, "/", name, ".hex"};
  endfunction

  task automatic read_case(input string name, input int kind);
    int handle;
    handle = $fopen(case_path(name), "r");
    if (handle == 0)
      fail({"cannot open ", case_path(name)});
    $fclose(handle);
    case (kind)
      0: $readmemh(case_path(name), weight_memory);
      1: $readmemh(case_path(name), token_memory);
      2: $readmemh(case_path(name), result_memory);
      default: $readmemh(case_path(name), config_memory);
    endcase
  endtask

  function automatic int group_beats();
    return int'(config_memory[3]);
  endfunction

  function automatic int group_tokens();
    return int'(config_memory[4]);
  endfunction

  // TOKEN DRIVER

  int token_next = 0;
  int token_end = 0;
  bit token_fire = 1'b0;
  int token_lasts = 0;
  int token_last_cycles [0:255];
  bit stream_gaps = 1'b0;    // random idle cycles between beats on both input streams
  bit token_offered;
  bit weight_offered;

  always @(negedge clk) begin
    token_offered = tok_valid && !token_fire;
    if (token_fire) begin
      if (tok_last && token_lasts < 256) begin
        token_last_cycles[token_lasts] = cycle;
        token_lasts++;
      end
      token_next++;
    end
    tok_valid = token_next < token_end && (token_offered || !stream_gaps || $urandom % 4 != 0);
    {tok_last, tok_data} = tok_valid ? token_memory[token_next][512:0] : '0;
    token_fire = tok_valid && tok_ready;
  end

  // WEIGHT DRIVER

  int weight_next = 0;
  int weight_end = 0;
  bit weight_fire = 1'b0;

  always @(negedge clk) begin
    weight_offered = wgt_valid && !weight_fire;
    if (weight_fire)
      weight_next++;
    wgt_valid = weight_next < weight_end && (weight_offered || !stream_gaps || $urandom % 4 != 0);
    wgt_addr = wgt_valid ? weight_memory[weight_next][522:512] : '0;
    wgt_data = wgt_valid ? weight_memory[weight_next][511:0] : '0;
    weight_fire = wgt_valid && wgt_ready;
  end

  // RESULT MONITOR

  localparam int READY_FULL = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  int ready_mode = READY_FULL;
  int result_next = 0;
  int result_end = 0;
  int result_last_cycles [0:255];
  int beats_checked = 0;
  bit judged = 1'b0;        // outputs are not judged until the first core reset has acted
  bit print_results = 1'b0;
  bit held = 1'b0;
  logic [512:0] held_beat = '0;
  bit result_capture = 1'b0;  // beats are kept for the test to judge
  int captured_beats = 0;
  logic [512:0] captured_memory [0:255];
  logic [31:0] expected_column;
  logic [31:0] seen_column;

  always @(negedge clk) begin
    if (held && rst_n && !(res_valid === 1'b1 && {res_last, res_data} === held_beat))
      fail("res_valid, res_data or res_last changed while res_ready was low");

    case (ready_mode)
      READY_FULL: res_ready = 1'b1;
      READY_RANDOM: res_ready = ($urandom % 2) == 0;
      default: res_ready = 1'b0;
    endcase

    if (result_capture && res_valid === 1'b1 && res_ready) begin
      if (captured_beats < 256)
        captured_memory[captured_beats] = {res_last, res_data};
      captured_beats++;
    end

    if (judged && !result_capture && res_valid === 1'b1 && res_ready) begin
      if (print_results)
        $display("RESULT %s %0d %b %h", group_name, result_next, res_last, res_data);
      if (result_next >= result_end)
        fail($sformatf("result beat with none expected (group %s)", group_name));
      if (res_data !== result_memory[result_next]) begin
        for (int c = 0; c < 16; c++) begin
          expected_column = result_memory[result_next][32 * c +: 32];
          seen_column = res_data[32 * c +: 32];
          if (seen_column !== expected_column)
            fail($sformatf("group %s token %0d beat %0d column %0d: expected %0d, seen %0d",
                           group_name, result_next / 64, result_next % 64,
                           16 * (result_next % 64) + c, $signed(expected_column),
                           $signed(seen_column)));
        end
      end
      if (res_last !== (result_next % 64 == 63))
        fail($sformatf("group %s token %0d beat %0d: res_last is %b", group_name,
                       result_next / 64, result_next % 64, res_last));
      if (res_last)
        result_last_cycles[(result_next / 64) % 256] = cycle;
      result_next++;
      beats_checked++;
    end
    held = judged && rst_n && res_valid === 1'b1 && !res_ready;
    held_beat = {res_last, res_data};
  end

  // QUIET AND LOAD-MODE CHECKS

  bit quiet = 1'b0;          // all three streams idle, as during a core reset and its clearing
  bit token_closed = 1'b0;   // load mode in effect, so tok_ready stays low
  bit irq_masked = 1'b0;

  always @(negedge clk) begin
    if (quiet && (tok_ready !== 1'b0 || wgt_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("stream active during reset or clearing (tok_ready %b wgt_ready %b res_valid %b)",
                     tok_ready, wgt_ready, res_valid));
    if (token_closed && tok_ready !== 1'b0)
      fail("tok_ready high in load mode");
    if (irq_masked && irq !== 1'b0)
      fail("irq high while FRAME_ERR is masked");
  end

  // AHB-LITE MASTER

  realtime address_time = 0;
  realtime done_time = 0;
  event address_phase;
  bit first_cycle = 1'b0;   // the next access must start in its first hclk cycle

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output int response);
    int waits;
    read_data = '0;
    response = CUT;

    @(negedge hclk);
    if (first_cycle && hreadyout !== 1'b1)
      fail("hreadyout low in the first cycle after a reset");
    first_cycle = 1'b0;
    waits = 0;
    while (hresetn !== 1'b1 || hreadyout !== 1'b1) begin
      waits++;
      if (waits > 400)
        fail("hreadyout low with no access in progress");
      @(negedge hclk);
    end

    // address phase
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    address_time = $realtime;
    -> address_phase;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;

    // data phase
    waits = 0;
    forever begin
      if (hresetn !== 1'b1) begin
        hwdata = ~data;
        response = CUT;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0)
          fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
        read_data = hrdata;
        response = OKAY;
        break;
      end
      if (hresp === 1'b1) begin
        @(negedge hclk);
        if (hresetn !== 1'b1) begin
          response = CUT;
          break;
        end
        if (hresp !== 1'b1 || hreadyout !== 1'b1)
          fail($sformatf("ERROR response to 0x%03h is not two cycles", address));
        response = ERROR;
        break;
      end
      if (hresp !== 1'b0 || hreadyout !== 1'b0)
        fail($sformatf("hresp or hreadyout unknown in an access to 0x%03h", address));
      waits++;
      if (waits > 100)
        fail($sformatf("access to 0x%03h never ends", address));
      @(negedge hclk);
    end
    done_time = $realtime + HCLK_PERIOD / 2.0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int response;
    ahb_transfer(1'b1, address, data, 3'b010, ignored, response);
    if (response != OKAY)
      fail($sformatf("write of 0x%03h ended with response %0d", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_transfer(1'b0, address, '0, 3'b010, data, response);
    if (response != OKAY)
      fail($sformatf("read of 0x%03h ended with response %0d", address, response));
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned %h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_response(input bit write, input logic [11:0] address,
                                 input logic [2:0] size, input int expected, input string what);
    logic [31:0] data;
    int response;
    ahb_transfer(write, address, 32'h0005_5555, size, data, response);
    if (response != expected)
      fail($sformatf("%s: response %0d, expected %0d", what, response, expected));
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER SHADOW

  bit programmed = 1'b0;
  logic [31:0] programmed_config [0:63];

  task automatic program_group();
    bit same;
    same = programmed;
    for (int i = 1; i < 3; i++)
      same &= programmed_config[i] == config_memory[i];
    for (int n = 0; n < 32; n++)
      same &= programmed_config[13 + n] == config_memory[13 + n];
    if (same)
      return;
    write_register(THRESHOLD, config_memory[1]);
    write_register(CAP, config_memory[2]);
    for (int n = 0; n < 32; n++)
      write_register(SCALE + 12'(4 * n), config_memory[13 + n]);
    for (int i = 0; i < 64; i++)
      programmed_config[i] = config_memory[i];
    programmed = 1'b1;
  endtask

  task automatic clear_counters();
    write_register(TOKENS, 32'h0);
    write_register(CYCLES, 32'hFFFF_FFFF);
    write_register(CONFLICT_STALLS, 32'h0);
    write_register(LONE_ISSUES, 32'h1234_5678);
  endtask

  // MODES

  task automatic wait_for_weights(input int limit);
    int waited = 0;
    while (wgt_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail("wgt_ready does not rise in load mode");
    end
  endtask

  task automatic enter_load_mode();
    write_register(CTRL, 32'h0);
    wait_for_weights(4000);
    if (result_next != result_end)
      fail($sformatf("wgt_ready high with %0d result beats still due", result_end - result_next));
    token_closed = 1'b1;
    expect_register(STATUS, 32'h3, "STATUS in load mode");
  endtask

  task automatic enter_run_mode();
    logic [31:0] status;
    int polls = 0;
    token_closed = 1'b0;
    write_register(CTRL, 32'h1);
    do begin
      read_register(STATUS, status);
      polls++;
      if (polls > 20)
        fail("LOAD_ACTIVE stays high after the switch to run mode");
    end while (status[1]);
    if (wgt_ready !== 1'b0)
      fail("wgt_ready high in run mode");
  endtask

  task automatic send_weights(input int first, input int last);
    weight_next = first;
    weight_end = last;
    while (weight_next < weight_end)
      @(negedge clk);
  endtask

  function automatic int last_weight_beat(input logic [10:0] address);
    for (int i = weight_beats - 1; i >= 0; i--)
      if (weight_memory[i][527:512] == {5'b0, address})
        return i;
    return -1;
  endfunction

  task automatic load_weights(input string name, input int id);
    enter_load_mode();
    read_case({"weights_", name}, 0);
    weight_beats = 0;
    while (weight_beats < 2048 && weight_memory[weight_beats][527:512] != 16'hFFFF)
      weight_beats++;
    send_weights(0, weight_beats);
    loaded_weights = id;
  endtask

  // GROUPS

  int conflict_seen = 0;
  int lone_seen = 0;

  task automatic open_group(input string name);
    if (result_next != result_end)
      fail("a group opened while results are still due");
    read_case({name, "_config"}, 3);
    read_case({name, "_tokens"}, 1);
    read_case({name, "_results"}, 2);
    if (int'(config_memory[0]) != loaded_weights)
      fail($sformatf("group %s needs weight set %0d, loaded %0d", name, config_memory[0],
                     loaded_weights));
    group_name = name;
    token_next = 0;
    token_end = 0;
    token_lasts = 0;
    result_next = 0;
    result_end = 0;
    program_group();
    clear_counters();
  endtask

  // Tokens are sent whole from token index first up to the given beat of token last.
  task automatic send_tokens(input int first, input int beat_end);
    token_next = 17 * first;
    token_end = beat_end;
  endtask

  task automatic expect_tokens(input int first, input int count);
    result_next = 64 * first;
    result_end = 64 * (first + count);
  endtask

  task automatic wait_results(input int limit);
    int waited = 0;
    while (result_next < result_end || token_next < token_end) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("group %s stalls with %0d beats to send and %0d results due", group_name,
                       token_end - token_next, result_end - result_next));
    end
  endtask

  task automatic close_group(input bit compare_counts);
    logic [31:0] status;
    logic [31:0] count;
    int base;
    int polls = 0;
    string note;
    do begin
      read_register(STATUS, status);
      polls++;
      if (polls > 50)
        fail($sformatf("group %s: IDLE stays low after the last result", group_name));
    end while (!status[0]);
    wait_clk(20);
    if (tok_ready !== 1'b1 && !token_closed)
      fail("tok_ready low in run mode with every slot free");

    expect_register(TOKENS, config_memory[4], {"tokens of group ", group_name});
    read_register(CONFLICT_STALLS, count);
    conflict_seen = int'(count);
    read_register(LONE_ISSUES, count);
    lone_seen = int'(count);
    base = picker == "eco_a" ? 9 : 6;
    note = "";
    if (config_memory[base] == 0)
      note = ", order depends on timing";
    else if (!compare_counts)
      note = ", not compared under back-pressure";
    $display("COUNTS %s: conflict stalls %0d, lone issues %0d; model (%s) %0d, %0d%s", group_name,
             conflict_seen, lone_seen, picker, config_memory[base + 1], config_memory[base + 2],
             note);
    if (compare_counts && config_memory[base] != 0 &&
        (conflict_seen != int'(config_memory[base + 1]) || lone_seen != int'(config_memory[base + 2])))
      fail($sformatf("group %s: counts %0d and %0d, model %0d and %0d", group_name,
                     conflict_seen, lone_seen, config_memory[base + 1], config_memory[base + 2]));
  endtask

  task automatic run_group(input string name);
    open_group(name);
    send_tokens(0, group_beats());
    expect_tokens(0, group_tokens());
    wait_results(200 * group_beats() + 20000);
    close_group(ready_mode == READY_FULL);
  endtask

  // RESETS

  task automatic flush_streams();
    token_end = token_next;
    result_end = result_next;
    weight_end = weight_next;
  endtask

  // The core reset starts and ends off the clock edges, since rst_n is asynchronous.
  task automatic core_reset_low();
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n = 1'b0;
  endtask

  realtime core_released = 0;

  task automatic core_reset_high(input int weight_beat);
    flush_streams();
    programmed = 1'b0;
    token_closed = 1'b0;
    if (weight_beat >= 0) begin
      weight_next = weight_beat;
      weight_end = weight_beat + 1;
    end
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n = 1'b1;
    core_released = $realtime;
  endtask

  task automatic core_reset(input int length, input int weight_beat);
    core_reset_low();
    wait_clk(QUIET_EDGE);
    quiet = 1'b1;
    wait_clk(length - QUIET_EDGE);
    core_reset_high(weight_beat);
    fork
      begin
        wait_clk(CLEARING_CYCLES);
        quiet = 1'b0;
      end
      first_access_after_core_reset();
    join
  endtask

  // An access in the first hclk cycle after rst_n rises meets the clearing and must end with ERROR.
  task automatic first_access_after_core_reset();
    first_cycle = 1'b1;
    expect_response(1'b0, CTRL, 3'b010, ERROR, "access right after the core reset");
  endtask

  task automatic core_ready_after_reset();
    wait_for_weights(CORE_READY_CYCLES);
    while ($realtime < core_released + CORE_READY_CYCLES * clk_period)
      @(negedge clk);
    expect_register(CTRL, 32'h0, "CTRL after the core reset");
    token_closed = 1'b1;
  endtask

  task automatic fabric_reset_low();
    @(posedge hclk);
    hresetn <= 1'b0;
  endtask

  task automatic fabric_reset_high();
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // Called on an hclk edge, so hresetn changes on edges as AHB-Lite requires.
  task automatic fabric_reset_here(input int length);
    hresetn <= 1'b0;
    wait_hclk(length);
    hresetn <= 1'b1;
    first_cycle = 1'b1;
  endtask

  task automatic expect_reset_registers(input string when);
    expect_register(CTRL, 32'h0, when);
    expect_register(THRESHOLD, 32'h0, when);
    expect_register(CAP, 32'h10, when);
    expect_register(STATUS, 32'h3, when);
    expect_register(IRQ_MASK, 32'h0, when);
    expect_register(TOKENS, 32'h0, when);
    expect_register(CYCLES, 32'h0, when);
    expect_register(CONFLICT_STALLS, 32'h0, when);
    expect_register(LONE_ISSUES, 32'h0, when);
    for (int n = 0; n < 32; n++)
      expect_register(SCALE + 12'(4 * n), 32'h0, when);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(4);
    judged = 1'b1;
    quiet = 1'b1;
    wait_clk(RESET_CYCLES);
    fabric_reset_high();
    core_reset_high(-1);
    fork
      begin
        wait_clk(CLEARING_CYCLES);
        quiet = 1'b0;
      end
      first_access_after_core_reset();
    join
    core_ready_after_reset();
  endtask

  // WORKLOAD

  task automatic test_workload();
    real per_token;
    real per_token_ingress;
    int first;
    int last;

    load_weights("hadamard", 0);
    enter_run_mode();

    run_group("steady");
    first = 4;
    last = group_tokens() - 1;
    per_token = real'(result_last_cycles[last] - result_last_cycles[first]) / (last - first);
    per_token_ingress = real'(token_last_cycles[last] - token_last_cycles[first]) / (last - first);
    $display("INFO res_last every %0.2f cycles and tok_last every %0.2f cycles over tokens %0d to %0d",
             per_token, per_token_ingress, first, last);
    if (per_token == $floor(per_token))
      $display("FIGURE cycles_per_token %0d", int'(per_token));
    else
      $display("FIGURE cycles_per_token %0.2f", per_token);

    run_group("random");
    $display("FIGURE conflict_stall_cycles %0d", conflict_seen);
    $display("FIGURE lone_issue_cycles %0d", lone_seen);
    $display("MODEL random base: conflict stalls %0d, lone issues %0d; eco_a: %0d, %0d",
             config_memory[7], config_memory[8], config_memory[10], config_memory[11]);
  endtask

  // SELECTION AND ARITHMETIC

  task automatic test_selection();
    load_weights("hadamard", 0);
    enter_run_mode();
    run_group("nowin");
    run_group("mixed");
    run_group("cap1");
    run_group("cap16");
    run_group("late");
    run_group("rounding");
    load_weights("extreme", 2);
    enter_run_mode();
    run_group("extreme");
    run_group("extreme_min");
    run_group("extreme_max");
  endtask

  // BACKPRESSURE

  task automatic test_backpressure();
    logic [31:0] status;
    int closed = 0;

    stream_gaps = 1'b1;
    load_weights("random", 1);
    enter_run_mode();

    // Long stall: res_ready stays low until every slot is held and tok_ready has been low a while.
    ready_mode = READY_STALL;
    open_group("stall");
    send_tokens(0, group_beats());
    expect_tokens(0, group_tokens());
    while (closed < 1500) begin
      @(negedge clk);
      closed = tok_ready ? 0 : closed + 1;
      if (cycle > 100000)
        fail("tok_ready never falls while res_ready is held low");
    end
    if (res_valid !== 1'b1)
      fail("res_valid low with four tokens held");
    read_register(STATUS, status);
    if (status[0])
      fail("STATUS.IDLE high with tokens held");
    ready_mode = READY_RANDOM;
    wait_results(100000);
    close_group(1'b0);

    ready_mode = READY_RANDOM;
    run_group("stall");
    stream_gaps = 1'b0;
    ready_mode = READY_FULL;
    run_group("stall");
  endtask

  // FRAMING

  task automatic expect_irq(input logic level, input string what);
    int waited = 0;
    while (irq !== level) begin
      @(posedge hclk);
      waited++;
      if (waited > 8)
        fail($sformatf("irq not %b %s", level, what));
    end
  endtask

  task automatic test_framing();
    load_weights("hadamard", 0);
    enter_run_mode();

    // masked FRAME_ERR leaves irq low
    irq_masked = 1'b1;
    run_group("framing");
    expect_register(STATUS, 32'h5, "FRAME_ERR after framing errors");
    wait_hclk(8);
    irq_masked = 1'b0;

    // unmasked FRAME_ERR raises irq until cleared
    write_register(IRQ_MASK, 32'hFFFF_FFFF);
    expect_register(IRQ_MASK, 32'h4, "IRQ_MASK");
    expect_irq(1'b1, "with FRAME_ERR unmasked");
    write_register(STATUS, 32'hFFFF_FFFB);
    expect_register(STATUS, 32'h5, "FRAME_ERR after a write of 0 to it");
    write_register(STATUS, 32'h4);
    expect_register(STATUS, 32'h1, "FRAME_ERR after a write of 1 to it");
    expect_irq(1'b0, "after FRAME_ERR is cleared");

    run_group("framing");
    expect_irq(1'b1, "after framing errors");
    write_register(IRQ_MASK, 32'h0);
    expect_irq(1'b0, "after the mask is cleared");
    write_register(STATUS, 32'h4);
    expect_register(STATUS, 32'h1, "STATUS after clearing");
  endtask

  // MODE SWITCHES

  // Run mode is left at beat b of token b, the token must still be taken whole, and the unit
  // drains before wgt_ready rises. Beat 0 means no beat of the token has been taken yet.
  task automatic test_mode();
    int token;
    int beat;

    load_weights("hadamard", 0);
    enter_run_mode();
    open_group("mode_hadamard");

    for (int b = 0; b < 17; b++) begin
      if (b == 9) begin
        enter_load_mode();
        read_case("weights_random", 0);
        weight_beats = 0;
        while (weight_beats < 2048 && weight_memory[weight_beats][527:512] != 16'hFFFF)
          weight_beats++;
        send_weights(0, weight_beats);
        loaded_weights = 1;
        enter_run_mode();
        wait_clk(10);
        open_group("mode_random");
      end
      token = b < 9 ? b : b - 9;

      send_tokens(token, 17 * token + b);
      expect_tokens(token, 1);
      while (token_next < token_end)
        @(negedge clk);
      write_register(CTRL, 32'h0);
      if (b == 0)
        token_closed = 1'b1;
      token_end = 17 * token + 17;
      if (b > 0) begin
        while (token_next < token_end)
          @(negedge clk);
        token_closed = 1'b1;
      end
      wait_for_weights(4000);
      if (token_next == token_end && result_next != result_end)
        fail($sformatf("wgt_ready high with results of token %0d still due", token));

      // A predictor beat and an up/down beat are written again with the same data.
      beat = last_weight_beat(11'(b % 16));
      send_weights(beat, beat + 1);
      beat = last_weight_beat(11'(16 + 37 * b));
      send_weights(beat, beat + 1);
      expect_register(STATUS, 32'h3, "STATUS in load mode");

      enter_run_mode();
      wait_results(4000);
    end
    close_group(1'b0);
  endtask

  // CORE RESET

  task automatic restart_after_core_reset(input string name);
    core_ready_after_reset();
    open_group(name);

    // Tokens wait at the port, so the first one is taken in the cycle in which tok_ready rises.
    send_tokens(0, group_beats());
    expect_tokens(0, group_tokens());
    wait_clk(30);
    enter_run_mode();
    wait_results(30000);
    close_group(1'b0);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int response;
    realtime reset_time;
    int reset_at [0:3] = '{200, 1100, 2400, 0};

    load_weights("hadamard", 0);
    enter_run_mode();

    // in mid-traffic, at points of ingress, passes and drain
    for (int i = 0; i < 4; i++) begin
      open_group("random");
      send_tokens(0, group_beats());
      expect_tokens(0, group_tokens());
      if (i < 3)
        wait_clk(reset_at[i]);
      else
        while (result_next < 64 * 2 + 30)
          @(negedge clk);
      core_reset(RESET_CYCLES, 100 + i);
      restart_after_core_reset("after");
    end

    // in every clk cycle of an access, reads and writes alternating
    write_register(THRESHOLD, 32'h0A_BCDE);
    for (int k = 0; k < 28; k++) begin
      bit write = k % 2 == 1;
      fork
        ahb_transfer(write, THRESHOLD, 32'h15_4321, 3'b010, data, response);
        begin
          @(address_phase);
          #(k * clk_period + 0.1);
          reset_time = $realtime;
          rst_n = 1'b0;
          quiet_after(QUIET_EDGE);
          wait_clk(RESET_CYCLES - 4);
          core_reset_high(-1);
        end
      join
      if (response == OKAY) begin
        if (done_time > reset_time + 4 * clk_period + 5 * HCLK_PERIOD)
          fail($sformatf("access cut by a core reset %0d cycles in ended OKAY", k));
        if (!write && data !== 32'h0A_BCDE)
          fail($sformatf("read cut by a core reset %0d cycles in returned 0x%08h", k, data));
      end
      fork
        begin
          wait_clk(CLEARING_CYCLES);
          quiet = 1'b0;
        end
        first_access_after_core_reset();
      join
      core_ready_after_reset();
      expect_register(THRESHOLD, 32'h0, $sformatf("THRESHOLD after a core reset %0d cycles into an access", k));
      write_register(THRESHOLD, 32'h0A_BCDE);
    end
    token_closed = 1'b0;

    // tokens after the sweep use the weights kept through every reset
    programmed = 1'b0;
    open_group("after");
    enter_run_mode();
    send_tokens(0, group_beats());
    expect_tokens(0, group_tokens());
    wait_results(30000);
    close_group(1'b1);
  endtask

  task automatic quiet_after(input int edges);
    fork
      begin
        wait_clk(edges);
        quiet = 1'b1;
      end
    join_none
  endtask

  // TEST-MODE RESET
  // With test_mode high and scan off, rst_n itself stops the streams and resets the core,
  // without the synchronizer, and the core leaves reset when rst_n rises: wgt_ready rises again
  // and CTRL reads back 0 within the core's ready time. The run goes back to functional mode
  // after it.
  task automatic test_mode_reset();
    wait_clk(10);
    @(negedge clk);
    test_mode_pin = 1'b1;
    wait_clk(4);
    core_reset_low();
    wait_clk(2);
    quiet = 1'b1;
    wait_clk(RESET_CYCLES - 2);
    core_reset_high(-1);
    wait_clk(CLEARING_CYCLES);
    quiet = 1'b0;
    core_ready_after_reset();
    @(negedge clk);
    test_mode_pin = 1'b0;
    wait_clk(10);
  endtask

  // RESET EDGES

  // Edges are counted from the fall of rst_n: edge 1 is the first rising clk edge after it and
  // edge 0 the last one before it. Weights, tokens and results of these resets come from the
  // bench's own copy of the function, since each weight beat has two acceptable outcomes.
  localparam int FIRST_OFFER = -9;
  localparam int LAST_OFFER = 4;
  localparam int PROBE_SCALE = 32'h0800;
  localparam int IGNORED_BEATS = 1040;
  localparam int RESTORE_BEAT = 1200;

  localparam int TOKEN_STREAM = 0;
  localparam int WEIGHT_STREAM = 1;
  localparam int RESULT_STREAM = 2;

  string stream_names [0:2] = '{"token", "weight", "result"};
  string stream_signals [0:2] = '{"tok_ready", "wgt_ready", "res_valid"};

  int predictor_weights [0:31][0:31];
  int up_weights [0:31][0:1023];
  int down_weights [0:31][0:1023];
  int probe_hidden [0:1023];
  int probe_scale [0:31];
  int probe_sums [0:1023];
  logic [511:0] old_results [0:255];
  logic [511:0] new_results [0:255];

  int last_transfer [0:2];
  int first_busy [0:2];
  int last_busy [0:2];
  int edge_failures = 0;

  task automatic fail_later(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    edge_failures++;
  endtask

  function automatic int slice_column(input int slice, input int local_column);
    return 16 * (local_column / 4) + 4 * slice + local_column % 4;
  endfunction

  function automatic logic [511:0] model_beat(input int address);
    logic [511:0] data;
    int row;
    int column;
    for (int b = 0; b < 64; b++) begin
      row = 8 * address + b / 8;
      column = slice_column(b / 16, 8 * ((address - 16) % 32) + b % 8);
      if (address < 16)
        data[8 * b +: 8] = 8'(predictor_weights[row / 4][8 * (row % 4) + b % 8]);
      else if (b % 16 < 8)
        data[8 * b +: 8] = 8'(up_weights[(address - 16) / 32][column]);
      else
        data[8 * b +: 8] = 8'(down_weights[(address - 16) / 32][column]);
    end
    return data;
  endfunction

  function automatic void write_model(input int address, input logic [511:0] data);
    int row;
    int column;
    int value;
    for (int b = 0; b < 64; b++) begin
      row = 8 * address + b / 8;
      column = slice_column(b / 16, 8 * ((address - 16) % 32) + b % 8);
      value = int'($signed(data[8 * b +: 8]));
      if (address < 16)
        predictor_weights[row / 4][8 * (row % 4) + b % 8] = value;
      else if (b % 16 < 8)
        up_weights[(address - 16) / 32][column] = value;
      else
        down_weights[(address - 16) / 32][column] = value;
    end
  endfunction

  // A probe token has a one-hot code, so a neuron's score is its predictor entry at that index.
  function automatic void model_token(input int code_entry);
    int listed = 0;
    longint up_sum;
    longint activation;
    for (int j = 0; j < 1024; j++)
      probe_sums[j] = 0;
    for (int n = 0; n < 32; n++)
      if (predictor_weights[n][code_entry] > 0 && listed < 16) begin
        listed++;
        up_sum = 0;
        for (int j = 0; j < 1024; j++)
          up_sum += up_weights[n][j] * probe_hidden[j];
        activation = ((up_sum > 0 ? up_sum : 0) * probe_scale[n] + 32768) >>> 16;
        if (activation > 127)
          activation = 127;
        for (int j = 0; j < 1024; j++)
          probe_sums[j] += int'(activation) * down_weights[n][j];
      end
  endfunction

  function automatic int probe_code(input int address, input int token);
    return address < 16 ? 8 * token + 5 : (address - 16) / 32;
  endfunction

  task automatic build_probe_tokens(input int address, input int tokens);
    for (int k = 0; k < 17 * tokens; k++)
      token_memory[k] = {4'(k % 17 / 16), 512'(0)};
    for (int k = 0; k < 1024 * tokens; k++)
      token_memory[17 * (k / 1024) + k % 1024 / 64][8 * (k % 64) +: 8] = 8'(probe_hidden[k % 1024]);
    for (int t = 0; t < tokens; t++)
      token_memory[17 * t + 16][8 * probe_code(address, t) +: 8] = 8'd1;
  endtask

  // Predictor vectors are zero but for entries 0 to 3 of neurons 0 to 3, the neurons whose up
  // and down word 0 is offered. Every neuron has up sum 32, so activation 1 at PROBE_SCALE.
  task automatic build_probe_weights();
    for (int k = 0; k < 32 * 1024; k++) begin
      if (k % 1024 < 32)
        predictor_weights[k / 1024][k % 1024] = k / 1024 < 4 && k % 1024 == k / 1024 ? 1 : 0;
      up_weights[k / 1024][k % 1024] = k % 1024 >= 32 && k % 1024 < 64 ? 1 : 0;
      down_weights[k / 1024][k % 1024] = (5 * (k / 1024) + 3 * (k % 1024)) % 23 - 11;
    end
    for (int j = 0; j < 1024; j++)
      probe_hidden[j] = j < 32 ? 8 : j < 64 ? 1 : 0;
    for (int address = 0; address < 1040; address++)
      weight_memory[address] = {16'(address), model_beat(address)};
    for (int i = 0; i < 100; i++)
      weight_memory[IGNORED_BEATS + i] = {16'(1040 + 10 * i), {16{32'hC0DE_0000 | 32'(i)}}};
  endtask

  // The up bytes of slice s become 2^s, so the activation tells which slices took the up word,
  // and every down byte moves by 64. Every predictor byte becomes 1.
  function automatic logic [511:0] new_beat(input int address, input logic [511:0] old);
    logic [511:0] data;
    for (int b = 0; b < 64; b++)
      if (address < 16)
        data[8 * b +: 8] = 8'd1;
      else if (b % 16 < 8)
        data[8 * b +: 8] = 8'(1 << (b / 16));
      else
        data[8 * b +: 8] = old[8 * b +: 8] ^ 8'h40;
    return data;
  endfunction

  task automatic model_offer(input int address, input logic [511:0] old,
                             input logic [511:0] data, input int tokens);
    bit same [0:3];

    // old, new, then old again
    for (int pass = 0; pass < 3; pass++) begin
      write_model(address, pass == 1 ? data : old);
      if (pass < 2)
        for (int t = 0; t < tokens; t++) begin
          model_token(probe_code(address, t));
          for (int j = 0; j < 1024; j++)
            if (pass == 0)
              old_results[64 * t + j / 16][32 * (j % 16) +: 32] = probe_sums[j];
            else
              new_results[64 * t + j / 16][32 * (j % 16) +: 32] = probe_sums[j];
        end
    end

    // every token must tell them apart
    for (int k = 0; k < 64 * tokens; k++) begin
      if (k % 64 == 0)
        same[k / 64] = 1'b1;
      same[k / 64] &= old_results[k] == new_results[k];
      if (k % 64 == 63 && same[k / 64])
        fail($sformatf("probe token %0d of beat %0d does not tell old weights from new", k / 64,
                       address));
    end
  endtask

  // Token q of a predictor probe lists neuron 2a when row q is new and neuron 2a + 1 when row
  // q + 4 is new, each with activation 1. Returns the rows found new, or -1.
  function automatic int rows_written(input int address);
    int rows = 0;
    bit found;
    bit same;
    logic [31:0] expected;
    for (int q = 0; q < 4; q++) begin
      found = 1'b0;
      for (int listed = 0; listed < 4 && !found; listed++) begin
        same = 1'b1;
        for (int j = 0; j < 1024; j++) begin
          expected = 32'((listed % 2 == 1 ? down_weights[2 * address][j] : 0) +
                         (listed / 2 == 1 ? down_weights[2 * address + 1][j] : 0));
          same &= captured_memory[64 * q + j / 16][32 * (j % 16) +: 32] === expected;
        end
        if (same) begin
          found = 1'b1;
          rows |= (listed % 2) << q | (listed / 2) << (q + 4);
        end
      end
      if (!found)
        return -1;
    end
    return rows;
  endfunction

  function automatic string edge_text(input int offer);
    if (offer > 0)
      return $sformatf("at edge %0d after the fall of rst_n", offer);
    if (offer == 0)
      return "1 edge before the fall of rst_n";
    return $sformatf("%0d edges before the fall of rst_n", 1 - offer);
  endfunction

  function automatic string edge_range(input int first, input int last);
    if (first == last)
      return $sformatf("in the cycle after edge %0d", first);
    return $sformatf("in the cycles after edges %0d to %0d", first, last);
  endfunction

  function automatic bit stream_active(input int stream, input bit stalled);
    case (stream)
      TOKEN_STREAM: return tok_valid === 1'b1 && tok_ready === 1'b1;
      WEIGHT_STREAM: return wgt_valid === 1'b1 && wgt_ready === 1'b1;
      default: return res_valid === 1'b1 && res_ready === !stalled;
    endcase
  endfunction

  // Sampled a quarter cycle after each falling edge, when both sides of every handshake are
  // settled for the next rising edge.
  task automatic watch_streams();
    logic [2:0] busy;
    logic [2:0] taken;
    for (int s = 0; s < 3; s++) begin
      last_transfer[s] = 0;
      first_busy[s] = -1;
      last_busy[s] = -1;
    end
    for (int edges = 0; edges < RESET_CYCLES + CLEARING_CYCLES; edges++) begin
      busy = {res_valid !== 1'b0, wgt_ready !== 1'b0, tok_ready !== 1'b0};
      taken = busy & {res_ready, wgt_valid === 1'b1, tok_valid === 1'b1};
      for (int s = 0; s < 3; s++) begin
        if (taken[s])
          last_transfer[s] = edges + 1;
        if (busy[s] && edges >= QUIET_EDGE) begin
          if (first_busy[s] < 0)
            first_busy[s] = edges;
          last_busy[s] = edges;
        end
      end
      @(negedge clk);
      #(clk_period / 4.0);
    end
  endtask

  task automatic watched_reset(input int stream, input bit stalled, input string setup);
    int waited = 0;
    string consequence;

    // a transfer to cut
    do begin
      @(negedge clk);
      #(clk_period / 10.0);
      waited++;
      if (waited > 4000)
        fail({"no transfer to cut for the ", setup});
    end while (!stream_active(stream, stalled));
    #(clk_period / 10.0);
    rst_n = 1'b0;

    // reset and clearing
    fork
      watch_streams();
      begin
        wait_clk(RESET_CYCLES);
        core_reset_high(-1);
        wait_clk(CLEARING_CYCLES);
      end
    join

    // verdict per stream
    if (last_transfer[stream] > 0)
      $display("INFO %s: last %s transfer at edge %0d after the fall of rst_n", setup,
               stream_names[stream], last_transfer[stream]);
    for (int s = 0; s < 3; s++) begin
      consequence = "";
      if (last_transfer[s] > QUIET_EDGE)
        consequence = $sformatf(", so the %s stream transfers at edge %0d", stream_names[s],
                                last_transfer[s]);
      if (first_busy[s] >= 0)
        fail_later($sformatf("%s: %s high %s of a core reset%s", setup, stream_signals[s],
                             edge_range(first_busy[s], last_busy[s]), consequence));
    end
  endtask

  // One beat with wgt_valid high for exactly one cycle, so a transfer can happen only at the
  // given edge, and rst_n low for the minimum length.
  task automatic offer_at_reset(input int offer, input int address, input logic [511:0] data,
                                output bit accepted);
    accepted = 1'b0;
    for (int i = FIRST_OFFER - 1; i < LAST_OFFER; i++) begin
      @(negedge clk);
      fork
        if (i == offer - 1) begin
          #(clk_period / 10.0);
          wgt_valid = 1'b1;
          wgt_addr = 11'(address);
          wgt_data = data;
          accepted = wgt_ready === 1'b1;
        end
        if (i == 0) begin
          #(clk_period / 5.0);
          rst_n = 1'b0;
        end
      join
    end
    repeat (RESET_CYCLES - LAST_OFFER) @(negedge clk);
    core_reset_high(-1);
    wait_clk(CLEARING_CYCLES);
  endtask

  task automatic probe_weights(input int tokens);
    int waited = 0;

    // registers after the reset
    for (int n = 0; n < 32; n++)
      if (probe_scale[n] != 0)
        write_register(SCALE + 12'(4 * n), probe_scale[n]);
    enter_run_mode();

    // probe tokens
    captured_beats = 0;
    send_tokens(0, 17 * tokens);
    while (captured_beats < 64 * tokens) begin
      @(negedge clk);
      waited++;
      if (waited > 4000 * tokens)
        fail($sformatf("%0d of %0d probe result beats after a core reset", captured_beats,
                       64 * tokens));
    end
    wait_clk(20);
    if (captured_beats != 64 * tokens)
      fail($sformatf("%0d probe result beats, expected %0d", captured_beats, 64 * tokens));
    for (int k = 0; k < 64 * tokens; k++)
      if (captured_memory[k][512] !== (k % 64 == 63))
        fail($sformatf("probe token %0d beat %0d: res_last is %b", k / 64, k % 64,
                       captured_memory[k][512]));
  endtask

  task automatic judge_offer(input int offer, input int address, input int tokens,
                             input bit accepted);
    bit old_weights = 1'b1;
    bit new_weights = 1'b1;
    int rows;
    string beat;
    string taken;
    string outcome;
    string written;

    // outcome
    for (int k = 0; k < 64 * tokens; k++) begin
      old_weights &= captured_memory[k][511:0] === old_results[k];
      new_weights &= captured_memory[k][511:0] === new_results[k];
    end
    if (address < 16)
      beat = $sformatf("predictor beat %0d", address);
    else
      beat = $sformatf("up/down beat %0d (neuron %0d word 0)", address, (address - 16) / 32);
    taken = accepted ? "taken" : "not taken";
    if (new_weights)
      outcome = "written whole";
    else if (old_weights)
      outcome = "not written";
    else
      outcome = "written in part";
    $display("INFO %s offered %s: %s, %s", beat, edge_text(offer), taken, outcome);

    // verdict
    if (accepted && offer > QUIET_EDGE)
      fail_later($sformatf("%s taken %s, later than the third edge", beat, edge_text(offer)));
    if (accepted && old_weights)
      fail_later($sformatf("%s taken %s is lost: the probe reads the old weights", beat,
                           edge_text(offer)));
    else if (!accepted && new_weights)
      fail_later($sformatf("%s not taken %s is written", beat, edge_text(offer)));
    else if (!old_weights && !new_weights) begin
      rows = address < 16 ? rows_written(address) : -1;
      written = "the probe matches neither the old nor the new weights";
      if (rows >= 0)
        written = $sformatf("rows %08b (row 7 first) are new", rows[7:0]);
      fail_later($sformatf("%s %s %s is written in part: %s", beat, taken, edge_text(offer),
                           written));
    end
  endtask

  task automatic test_reset_edges();
    int index;
    int address;
    int tokens;
    logic [511:0] old;
    logic [511:0] data;
    bit accepted;
    string setups [0:3] = '{"weight stream in load mode with the weights loaded",
                            "token stream in run mode with a slot free",
                            "result stream with res_ready low",
                            "result stream with res_ready high"};

    // probe weights
    result_capture = 1'b1;
    build_probe_weights();
    send_weights(0, 1040);

    // each stream cut with a transfer due
    probe_scale[0] = PROBE_SCALE;
    for (int step = 0; step < 4; step++) begin
      if (step == 0) begin
        weight_next = IGNORED_BEATS;
        weight_end = IGNORED_BEATS + 100;
      end else begin
        if (step > 1)
          write_register(SCALE, PROBE_SCALE);
        enter_run_mode();
        build_probe_tokens(16, 4);              // neuron 0 alone
        ready_mode = step == 2 ? READY_STALL : READY_FULL;
        captured_beats = 0;
        send_tokens(0, step == 1 ? 17 * 4 : 17);
        while (step == 3 && captured_beats < 16)
          @(negedge clk);
      end
      watched_reset(step == 0 ? WEIGHT_STREAM : step == 1 ? TOKEN_STREAM : RESULT_STREAM,
                    step == 2, setups[step]);
      ready_mode = READY_FULL;
      core_ready_after_reset();
    end

    // one weight beat per reset, in each cycle around the fall
    for (int offer = FIRST_OFFER; offer <= LAST_OFFER; offer++)
      for (int kind = 0; kind < 2; kind++) begin
        index = offer - FIRST_OFFER;
        address = kind == 0 ? 16 + 32 * (index % 4) : 12 + index % 4;
        tokens = kind == 0 ? 1 : 4;
        for (int n = 0; n < 32; n++)
          probe_scale[n] = (kind == 0 && n == index % 4) || (kind == 1 && n / 2 == address) ?
                           PROBE_SCALE : 0;
        old = model_beat(address);
        data = new_beat(address, old);
        model_offer(address, old, data, tokens);
        build_probe_tokens(address, tokens);

        // offer, reset and probe
        wait_for_weights(100);
        offer_at_reset(offer, address, data, accepted);
        core_ready_after_reset();
        probe_weights(tokens);
        judge_offer(offer, address, tokens, accepted);

        // old weights back for the next offer
        enter_load_mode();
        weight_memory[RESTORE_BEAT] = {16'(address), old};
        send_weights(RESTORE_BEAT, RESTORE_BEAT + 1);
        wait_clk(10);
      end

    result_capture = 1'b0;
    if (edge_failures > 0)
      fail($sformatf("%0d failures at core resets, listed above", edge_failures));
  endtask

  // FABRIC RESET

  task automatic test_fabric_reset();
    logic [31:0] data;
    logic [31:0] value;
    int response;

    load_weights("hadamard", 0);
    enter_run_mode();

    // in mid-traffic, each cutting a read; the core goes on with its registers
    open_group("random");
    send_tokens(0, group_beats());
    expect_tokens(0, group_tokens());
    for (int i = 0; i < 3; i++) begin
      wait_clk(300 + 500 * i);
      fork
        ahb_transfer(1'b0, TOKENS, '0, 3'b010, data, response);
        begin
          @(address_phase);
          wait_hclk(1 + 2 * i);
          fabric_reset_here(FABRIC_RESET_CYCLES);
        end
      join
      expect_register(SCALE + 12'(4 * 7), programmed_config[13 + 7],
                      "first access after the fabric reset");
    end
    wait_results(30000);
    close_group(1'b1);

    // in every hclk cycle of a write, then of a read
    write_register(THRESHOLD, 32'h0A_BCDE);
    for (int k = 0; k < 28; k++) begin
      bit write = k < 14;
      fork
        ahb_transfer(write, write ? THRESHOLD : SCALE + 12'(4 * 7), 32'h15_4321, 3'b010, data,
                     response);
        begin
          @(address_phase);
          wait_hclk(k % 14);
          fabric_reset_here(FABRIC_RESET_CYCLES);
        end
      join
      read_register(THRESHOLD, value);
      if (value !== 32'h0A_BCDE && !(write && value === 32'h15_4321))
        fail($sformatf("THRESHOLD reads 0x%08h after a fabric reset %0d cycles into a %s", value,
                       k % 14, write ? "write" : "read"));
      expect_register(THRESHOLD, value, "THRESHOLD read again");
      write_register(THRESHOLD, 32'h0A_BCDE);
    end

    programmed = 1'b0;
    run_group("after");
  endtask

  // BOTH RESETS

  task automatic test_both_resets();
    int start;
    int core_extra;
    int fabric_extra;
    int core_delay;
    int fabric_delay;

    load_weights("hadamard", 0);
    enter_run_mode();

    for (int i = 0; i < 4; i++) begin
      start = $urandom % 3;
      core_extra = $urandom % 8;
      fabric_extra = $urandom % 3;
      core_delay = $urandom % 20;
      fabric_delay = $urandom % 20;
      open_group("after");
      if (start == 2) begin
        enter_load_mode();
        read_case("weights_hadamard", 0);
        weight_next = 0;
        weight_end = weight_beats;
      end else begin
        send_tokens(0, group_beats());
        expect_tokens(0, group_tokens());
      end
      wait_clk(20 + $urandom % 1200);
      fork
        begin
          wait_clk(core_delay);
          core_reset_low();
          quiet_after(QUIET_EDGE);
          wait_clk(RESET_CYCLES + core_extra);
        end
        begin
          wait_clk(fabric_delay);
          fabric_reset_low();
          wait_hclk(FABRIC_RESET_CYCLES + fabric_extra);
          hresetn <= 1'b1;
        end
      join
      core_reset_high(-1);
      wait_clk(CLEARING_CYCLES);
      quiet = 1'b0;
      core_ready_after_reset();
      expect_reset_registers("after both resets");

      // a load cut by the reset is repeated
      if (start == 2)
        send_weights(0, weight_beats);
      open_group("after");
      send_tokens(0, group_beats());
      expect_tokens(0, group_tokens());
      enter_run_mode();
      wait_results(30000);
      close_group(1'b1);
    end
  endtask

  // REGISTERS

  task automatic test_registers();
    logic [31:0] data;
    int response;
    int cap_written [0:5] = '{0, 1, 5, 16, 17, 31};
    int cap_stored [0:5] = '{1, 1, 5, 16, 16, 16};
    logic [11:0] unmapped [0:8] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h0FC, 12'h180,
                                    12'h900, 12'h820, 12'hFFC};

    // during the core reset, then in the clearing
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(4);
    judged = 1'b1;
    wait_clk(RESET_CYCLES - 4);
    fabric_reset_high();
    expect_response(1'b0, CTRL, 3'b010, ERROR, "first access after hresetn, rst_n low");
    expect_response(1'b1, THRESHOLD, 3'b010, ERROR, "write during the core reset");
    core_reset_high(-1);
    fork
      first_access_after_core_reset();
    join
    core_ready_after_reset();
    expect_reset_registers("after reset");
    wait_clk(200);
    expect_register(CYCLES, 32'h0, "CYCLES in load mode");

    // widths and read-only bits
    write_register(THRESHOLD, 32'hFFFF_FFFF);
    expect_register(THRESHOLD, 32'h001F_FFFF, "THRESHOLD width");
    write_register(THRESHOLD, 32'h0012_3456);
    expect_register(THRESHOLD, 32'h0012_3456, "THRESHOLD");
    write_register(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h0, "CTRL width");
    write_register(IRQ_MASK, 32'hFFFF_FFFF);
    expect_register(IRQ_MASK, 32'h4, "IRQ_MASK width");
    write_register(IRQ_MASK, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h3, "STATUS read-only bits");
    for (int n = 0; n < 32; n++)
      write_register(SCALE + 12'(4 * n), 32'hA5A5_0000 | (32'h0101 * (n + 1)) ^ 32'h8000);
    for (int n = 0; n < 32; n++)
      expect_register(SCALE + 12'(4 * n), (32'h0101 * (n + 1)) ^ 32'h8000, $sformatf("SCALE[%0d]", n));

    // CAP clamp
    for (int i = 0; i < 6; i++) begin
      write_register(CAP, cap_written[i]);
      expect_register(CAP, cap_stored[i], $sformatf("CAP after a write of %0d", cap_written[i]));
    end

    // unmapped addresses read zero and change nothing
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    expect_register(THRESHOLD, 32'h0012_3456, "THRESHOLD after unmapped writes");
    expect_register(CAP, 32'h10, "CAP after unmapped writes");
    expect_register(SCALE, 32'h8101, "SCALE[0] after unmapped writes");
    expect_register(TOKENS, 32'h0, "TOKENS after unmapped writes");

    // bad size and alignment
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_response(1'b1, THRESHOLD, 3'(size), ERROR, $sformatf("write of size %0d", size));
        expect_response(1'b0, THRESHOLD, 3'(size), ERROR, $sformatf("read of size %0d", size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_response(1'b1, THRESHOLD + 12'(offset), 3'b010, ERROR, "misaligned write");
      expect_response(1'b0, CAP + 12'(offset), 3'b010, ERROR, "misaligned read");
    end
    expect_register(THRESHOLD, 32'h0012_3456, "THRESHOLD after refused writes");

    // IDLE, BUSY, deselected and blocked transfers take no effect
    @(negedge hclk);
    hsel = 1'b1;
    haddr = THRESHOLD;
    hwrite = 1'b1;
    for (int t = 0; t < 2; t++) begin
      htrans = 2'(t);
      @(negedge hclk);
      hwdata = 32'h0000_0001;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("htrans %0d not given a zero-wait OKAY", t));
    end
    hsel = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b1;
    hready_blocked = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hready_blocked = 1'b0;
    wait_hclk(16);
    expect_register(THRESHOLD, 32'h0012_3456, "THRESHOLD after transfers that are not taken");

    // counters count and clear on any write
    load_weights("hadamard", 0);
    enter_run_mode();
    run_group("cap1");
    expect_register(LONE_ISSUES, 32'd128, "LONE_ISSUES after four single issues");
    read_register(CYCLES, data);
    if (data < 600 || data > 20000)
      fail($sformatf("CYCLES reads %0d after a group", data));
    write_register(LONE_ISSUES, 32'hFFFF_FFFF);
    expect_register(LONE_ISSUES, 32'h0, "LONE_ISSUES after a write");
    write_register(TOKENS, 32'h8000_0000);
    expect_register(TOKENS, 32'h0, "TOKENS after a write");
    write_register(CYCLES, 32'h1);
    read_register(CYCLES, data);
    if (data > 64)
      fail($sformatf("CYCLES reads %0d right after a write", data));

    // FRAME_ERR is sticky and irq follows the mask
    run_group("framing");
    expect_register(STATUS, 32'h5, "FRAME_ERR");
    if (irq !== 1'b0)
      fail("irq high with IRQ_MASK clear");
    write_register(IRQ_MASK, 32'h4);
    expect_irq(1'b1, "with FRAME_ERR unmasked");

    // every address, with FRAME_ERR set and no register at its reset value
    write_register(THRESHOLD, 32'h000A_BCDE);
    write_register(CAP, 32'h5);
    write_register(CTRL, 32'h0);
    wait_for_weights(4000);
    token_closed = 1'b1;
    expect_register(STATUS, 32'h7, "STATUS in load mode with FRAME_ERR set");
    sweep_addresses();
    if (wgt_ready !== 1'b1)
      fail("wgt_ready low after the address sweep");
    token_closed = 1'b0;
    write_register(CTRL, 32'h1);

    write_register(STATUS, 32'h4);
    expect_irq(1'b0, "after FRAME_ERR is cleared");
    expect_register(STATUS, 32'h1, "STATUS after clearing FRAME_ERR");

    // A core reset restores every register and keeps the weights. Predictor beat 0 is spoiled
    // before it and repaired by the first weight beat after it, which must not be lost.
    enter_load_mode();
    weight_memory[weight_beats + 1] = {16'h0000, {64{8'h80}}};
    send_weights(weight_beats + 1, weight_beats + 2);
    core_reset(RESET_CYCLES, last_weight_beat(11'd0));
    core_ready_after_reset();
    expect_reset_registers("after a core reset");
    programmed = 1'b0;
    open_group("cap1");
    enter_run_mode();
    send_tokens(0, group_beats());
    expect_tokens(0, group_tokens());
    wait_results(30000);
    close_group(1'b1);
  endtask

  // LONG COUNT

  // CYCLES is read after more than 2^21 cycles in run mode, since the read path of its upper
  // bits is seen only then. Every other counter must still read zero.
  localparam int LONG_COUNT_CYCLES = 2_200_000;

  task automatic test_counters();
    logic [31:0] data;

    enter_run_mode();
    write_register(CYCLES, 32'h0);
    #(LONG_COUNT_CYCLES * clk_period);
    read_register(CYCLES, data);
    if (data < LONG_COUNT_CYCLES || data > LONG_COUNT_CYCLES + 100)
      fail($sformatf("CYCLES reads %0d after %0d cycles in run mode", data, LONG_COUNT_CYCLES));
    expect_register(TOKENS, 32'h0, "TOKENS after the long count");
    expect_register(CONFLICT_STALLS, 32'h0, "CONFLICT_STALLS after the long count");
    expect_register(LONE_ISSUES, 32'h0, "LONE_ISSUES after the long count");
  endtask

  // ADDRESS SWEEP

  function automatic bit mapped_word(input logic [9:0] word);
    return word <= 10'h004 || (word >= 10'h008 && word <= 10'h00B) ||
           (word >= 10'h040 && word <= 10'h05F);
  endfunction

  // Every register keeps its value, so the unit must be idle in load mode. Unlisted addresses
  // one bit away from a listed one are written, to show up a decoder that aliases them.
  task automatic sweep_addresses();
    logic [31:0] snapshot [0:95];
    logic [31:0] data;
    logic [31:0] expected;
    logic [9:0] alias_word;
    int writes = 0;

    for (int word = 0; word < 96; word++)
      if (mapped_word(10'(word)))
        read_register(12'(4 * word), snapshot[word]);

    for (int word = 0; word < 1024; word++) begin
      expected = mapped_word(10'(word)) ? snapshot[word] : 32'h0;
      read_register(12'(4 * word), data);
      if (data !== expected)
        fail($sformatf("sweep: 0x%03h reads 0x%08h, expected 0x%08h", 4 * word, data, expected));
    end

    for (int word = 0; word < 96; word++)
      if (mapped_word(10'(word)))
        for (int k = 0; k < 10; k++) begin
          alias_word = 10'(word) ^ (10'd1 << k);
          if (!mapped_word(alias_word)) begin
            write_register({alias_word, 2'b00}, 32'h8765_4325);
            writes++;
          end
        end

    for (int word = 0; word < 96; word++)
      if (mapped_word(10'(word)))
        expect_register(12'(4 * word), snapshot[word],
                        $sformatf("after %0d writes of unlisted addresses", writes));
  endtask

  // MAIN

  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("picker=%s", picker));
    void'($value$plusargs("cases=%s", case_folder));
    print_results = $test$plusargs("print_results");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    limit_us = test_name == "counters" ? 2600 : 400;

    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog");
      end
    join_none

    if (test_name != "registers")
      start_up();
    case (test_name)
      "workload": test_workload();
      "selection": test_selection();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "mode": test_mode();
      "core_reset": begin
        test_core_reset();
        start_up();
        test_reset_edges();
        test_mode_reset();
      end
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "counters": test_counters();
      default: fail({"unknown test ", test_name});
    endcase

    if (result_next != result_end || token_next != token_end)
      fail("beats left over at the end");
    $display("INFO %0d result beats checked, %0d clk cycles", beats_checked, cycle);

    // The $finish in fail() lets the current time step run on, so a failure can precede this.
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
