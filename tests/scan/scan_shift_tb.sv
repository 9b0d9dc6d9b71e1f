// Scan shift and capture testbench
`timescale 1ns / 100ps

module scan_shift_tb;

  // Chain lengths, inversions, groups and pin probes of the stitched netlist
  `include "scan_chains.svh"

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mariestad_nms dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk0     (scan_clk[0]),
    .scan_clk1     (scan_clk[1]),
    .scan_clk2     (scan_clk[2]),
    .scan_clk3     (scan_clk[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  typedef logic [CHAINS-1:0] slice_t;

  slice_t      drive_first [DEPTH];
  slice_t      drive_second [DEPTH];
  slice_t      drive_third [DEPTH];
  slice_t      seen_first [DEPTH+1];
  slice_t      seen_second [DEPTH+1];
  slice_t      seen_third [DEPTH+1];
  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] captured;
  logic [FLOPS-1:0] data_before;
  logic [FLOPS-1:0] clock_before;
  logic [FLOPS-1:0] clock_after;
  int          misses;
  int          clocked [4];
  int          length;
  int          index;
  int          position;
  logic        applied;
  logic        expected;

  // Shift one pass of DEPTH cycles on the four staggered clocks
  // Inputs change and outputs are read half a nanosecond before each
  // scan_clk0 edge, after scan_clk3 of the cycle before has risen.
  task automatic shift_pass(input slice_t drive [DEPTH], output slice_t seen [DEPTH+1]);
    for (int group = 0; group < 4; group++) begin
      fork
        automatic int g = group;
        begin
          #0.5;
          repeat (g) begin
            #1;
          end
          repeat (DEPTH) begin
            scan_clk[g] = 1'b1;
            #2;
            scan_clk[g] = 1'b0;
            #2;
          end
        end
      join_none
    end
    seen[0] = scan_out;
    scan_in = drive[0];
    for (int cycle = 1; cycle <= DEPTH; cycle++) begin
      #4;
      seen[cycle] = scan_out;
      if (cycle < DEPTH) begin
        scan_in = drive[cycle];
      end
    end
    wait fork;
    #1;
  endtask

  // Fill a pass with random bits
  task automatic randomize_pass(output slice_t drive [DEPTH]);
    for (int cycle = 0; cycle < DEPTH; cycle++) begin
      drive[cycle] = slice_t'($urandom());
    end
  endtask

  function automatic logic inversion_of(int chain, int position);
    return INVERSION[BASE[chain] + position];
  endfunction

  // Compare every flop's state with what a load of a pass puts at its position
  // A chain definition whose order differs from the netlist's fails here
  // even where the flops are not clocked in capture.
  task automatic check_state(input slice_t drive [DEPTH], input string pass);
    logic want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < LENGTH[chain]; flop++) begin
        want = drive[DEPTH - 1 - flop][chain] ^ inversion_of(chain, flop);
        if (state_probe[BASE[chain] + flop] !== want) begin
          misses++;
          if (misses <= 20) begin
            $display("scan_shift: MISMATCH %s load, chain %0d position %0d: state %b, expected %b",
                     pass, chain, flop, state_probe[BASE[chain] + flop], want);
          end
        end
      end
    end
  endtask

  function automatic int group_of(int flop);
    return {GROUP_HIGH[flop], GROUP_LOW[flop]};
  endfunction

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = '0;
    scan_in = '0;
    misses = 0;
    void'($urandom(SEED));
    $display("scan_shift: %0d chains, %0d flops, longest chain %0d", CHAINS, FLOPS, DEPTH);
    #10;

    // Load a random pattern
    randomize_pass(drive_first);
    $display("scan_shift: loading the first pattern");
    shift_pass(drive_first, seen_first);
    check_state(drive_first, "first");

    // Shift a second pattern in while the first comes out
    randomize_pass(drive_second);
    $display("scan_shift: loading the second pattern and unloading the first");
    shift_pass(drive_second, seen_second);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTH[chain];
      for (int cycle = 1; cycle <= DEPTH; cycle++) begin
        index = DEPTH + cycle - length;
        applied = (index < DEPTH) ? drive_first[index][chain] : drive_second[index - DEPTH][chain];
        expected = applied ^ inversion_of(chain, length - 1) ^ 1'b1;
        if (seen_second[cycle][chain] !== expected) begin
          misses++;
          if (misses <= 20) begin
            $display("scan_shift: MISMATCH shift, chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, seen_second[cycle][chain], expected);
          end
        end
      end
      for (int flop = 0; flop < length; flop++) begin
        loaded[BASE[chain] + flop] = drive_second[DEPTH - 1 - flop][chain] ^ inversion_of(chain, flop);
      end
    end
    check_state(drive_second, "second");
    $display("scan_shift: shift and load checks done, %0d mismatches", misses);

    // Capture one cycle on scan_clk0 in every group
    $display("scan_shift: capture");
    scan_en = 1'b0;
    #1.5;
    data_before = data_probe;
    clock_before = clock_probe;
    #0.5;
    scan_clk[0] = 1'b1;
    #0.5;
    clock_after = clock_probe;
    #1.5;
    scan_clk[0] = 1'b0;
    #1;
    scan_en = 1'b1;
    #1;
    clocked = '{0, 0, 0, 0};
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (clock_after[flop] && !clock_before[flop]) begin
        captured[flop] = data_before[flop];
        clocked[group_of(flop)]++;
      end else begin
        captured[flop] = loaded[flop];
      end
    end
    $display("scan_shift: flops clocked in capture by group: %0d %0d %0d %0d",
             clocked[0], clocked[1], clocked[2], clocked[3]);
    for (int group = 0; group < 4; group++) begin
      if (clocked[group] == 0) begin
        misses++;
        $display("scan_shift: MISMATCH no flop of group %0d was clocked in capture", group);
      end
    end

    // Unload the captured state
    randomize_pass(drive_third);
    $display("scan_shift: unloading the captured state");
    shift_pass(drive_third, seen_third);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTH[chain];
      for (int cycle = 0; cycle < length; cycle++) begin
        position = length - 1 - cycle;
        expected = captured[BASE[chain] + position] ^ inversion_of(chain, length - 1)
                   ^ inversion_of(chain, position) ^ 1'b1;
        if (seen_third[cycle][chain] !== expected) begin
          misses++;
          if (misses <= 40) begin
            $display("scan_shift: MISMATCH capture, chain %0d position %0d: scan_out %b, expected %b",
                     chain, position, seen_third[cycle][chain], expected);
          end
        end
      end
    end

    if (misses == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", misses);
    end
    $finish;
  end

endmodule
