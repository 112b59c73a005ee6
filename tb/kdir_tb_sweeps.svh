// ============================================================================
// kdir_tb_sweeps.svh
// Pseudo-LRU, ECC column and FIRST_FATAL sweeps
// ============================================================================

  // ==========================================================================
  // Sweep steps
  // ==========================================================================

  localparam int SWEEP_SETS     = 8;
  localparam int SWEEP_BATCHES  = SETS / SWEEP_SETS;
  localparam int SWEEP_LINES    = PRIMARY + 4;
  localparam int ECC_POSITIONS  = 64;

  // Answers every request of a step before the next step starts
  task answer_all(Request requests[$]);
    foreach (requests[i])
      wait_answer(requests[i]);
  endtask

  function Request sweep_query(int port, logic [LINE_BITS-1:0] line);
    return push(port, OPCODE_QUERY, any_idle_core(line), line);
  endfunction

  task expect_place(Request request, logic [2:0] result, string label);
    wait_answer(request);
    if (request.issued.result != result)
      fail($sformatf("%s: lookup %s gave result %0d, expected %0d", label,
                     request.issued.describe(), request.issued.result, result));
  endtask

  // ==========================================================================
  // Pseudo-LRU sweep
  // ==========================================================================

  // Every set of one home slice and of one spill slice. A batch holds one set
  // of each group of 32, so a write that lands in another set of the same
  // group of pseudo-LRU flops leaves a tested set constant for its whole
  // batch, and a constant tree or spill bit picks the same way twice.
  task sweep_lru(int home);
    logic [9:0]           disables  [SLICES];
    line_list_t           lines     [SWEEP_SETS];
    logic [LINE_BITS-1:0] in_way    [SWEEP_SETS][PRIMARY];
    logic [LINE_BITS-1:0] in_spill  [SWEEP_SETS][SPILL_WAYS];
    logic [LINE_BITS-1:0] displaced [SWEEP_SETS][SWEEP_LINES];
    logic [LINE_BITS-1:0] victim;
    logic [7:0]           bits      [SWEEP_SETS];
    int                   older     [SWEEP_SETS];
    Request               reads     [SWEEP_SETS][SWEEP_LINES];
    logic [LINE_BITS-1:0] last_home  [SWEEP_SETS];
    logic [LINE_BITS-1:0] last_spill [SWEEP_SETS];
    Request               step[$];
    BackInval             back;
    int                   way;
    int                   set;
    int                   spill;

    spill = (home + 1 + rand_below(SLICES - 1)) % SLICES;
    no_disables(disables);
    configure_after_core_reset(disables, 1'b0);

    for (int batch = 0; batch < SWEEP_BATCHES; batch++) begin
      for (int k = 0; k < SWEEP_SETS; k++) begin
        set          = batch + SWEEP_BATCHES * k;
        lines[k]     = lines_of_set(set, home, spill, SWEEP_LINES);
        bits[k]      = '0;
        older[k]     = 0;
        in_spill[k][0] = '0;
        in_spill[k][1] = '0;
        foreach (lines[k][i])
          displaced[k][i] = '0;
      end

      // Fill the ways in order, then four reads that each displace one entry
      for (int i = 0; i < SWEEP_LINES; i++) begin
        step.delete();
        for (int k = 0; k < SWEEP_SETS; k++) begin
          reads[k][i] = push(k % PORTS, OPCODE_READ_SHARED, any_free_core(lines[k][i]), lines[k][i]);
          step.push_back(reads[k][i]);
        end
        answer_all(step);

        // Before the last read, a hit in the set one below, which shares the
        // pseudo-LRU group of both arrays and leaves its spill way 1 newer,
        // so a tested set must hold its bits while its neighbours are written
        if (i == SWEEP_LINES - 2 && batch > 0) begin
          wait_quiet();
          step.delete();
          for (int k = 0; k < SWEEP_SETS; k++) begin
            step.push_back(sweep_query((k + 1) % PORTS, last_home[k]));
            step.push_back(sweep_query((k + 2) % PORTS, last_spill[k]));
          end
          answer_all(step);
        end

        // Expected home victim and spill placement
        for (int k = 0; k < SWEEP_SETS; k++) begin
          if (i < PRIMARY) begin
            in_way[k][i] = lines[k][i];
            bits[k]      = plru_touch(bits[k], i);
            continue;
          end
          way          = plru_victim(bits[k]);
          victim       = in_way[k][way];
          in_way[k][way] = lines[k][i];
          bits[k]      = plru_touch(bits[k], way);
          if (in_spill[k][0] == '0)
            way = 0;
          else if (in_spill[k][1] == '0)
            way = 1;
          else
            way = older[k];
          displaced[k][i] = in_spill[k][way];
          in_spill[k][way] = victim;
          older[k]         = 1 - way;
        end
      end
      wait_quiet();

      // The two displaced spill entries left as back-invalidations
      for (int k = 0; k < SWEEP_SETS; k++)
        for (int i = PRIMARY; i < SWEEP_LINES; i++) begin
          if (displaced[k][i] == '0) begin
            if (reads[k][i].issued.caused_all.size() != 0)
              fail($sformatf("lru sweep, set %0d: %s displaced %s from a spill set with a free way",
                             batch + SWEEP_BATCHES * k, reads[k][i].issued.describe(),
                             reads[k][i].issued.caused_all[0].describe()));
            continue;
          end
          back = reads[k][i].issued.caused_line(displaced[k][i]);
          if (back == null || reads[k][i].issued.caused_all.size() != 1)
            fail($sformatf("lru sweep, set %0d: %s caused %0d back-invalidations, expected one of line 0x%08h%s",
                           batch + SWEEP_BATCHES * k, reads[k][i].issued.describe(),
                           reads[k][i].issued.caused_all.size(), displaced[k][i],
                           reads[k][i].issued.caused_all.size() > 0 ?
                             $sformatf(" (saw %s)", reads[k][i].issued.caused_all[0].describe()) : ""));
        end

      // The last two victims sit in spill
      step.delete();
      for (int k = 0; k < SWEEP_SETS; k++)
        for (int w = 0; w < SPILL_WAYS; w++)
          step.push_back(sweep_query((k + w) % PORTS, in_spill[k][w]));
      foreach (step[i])
        expect_place(step[i], RESULT_HIT_SPILL,
                     $sformatf("lru sweep, set %0d", batch + SWEEP_BATCHES * (i / SPILL_WAYS)));
      wait_quiet();
      for (int k = 0; k < SWEEP_SETS; k++) begin
        last_home[k]  = in_way[k][0];
        last_spill[k] = in_spill[k][1];
      end
    end
    case_pass("lru_sweep");
  endtask

  // ==========================================================================
  // ECC column sweep
  // ==========================================================================

  // Single-bit errors at every position of every home and spill way, eight
  // slices at a time. A home error is written by a hit on its way, a spill
  // error by a probe that hits its spill way. Every other position is found
  // by a lookup of another line of the set, so that the corrected write-back
  // of a way other than the target is covered too.
  task sweep_ecc(int first_way, int way_count, bit with_spill);
    line_list_t           home_set   [SLICES];
    line_list_t           spill_feed [SLICES];
    logic [LINE_BITS-1:0] home_way   [SLICES][PRIMARY];
    logic [LINE_BITS-1:0] spill_way  [SLICES][SPILL_WAYS];
    logic [LINE_BITS-1:0] line;
    logic [63:0]          mask;
    logic [7:0]           bits;
    Request               step[$];
    Request               home_check [SLICES];
    Request               spill_check[SLICES];
    int                   home_index;
    int                   spill_index;
    int                   feed;
    int                   way;
    int                   spill_ways_used;
    int                   position;
    int                   slot;
    bit                   other_line;
    bit                   spill_round;
    logic [9:0]           disables [SLICES];

    // Counters start from zero
    no_disables(disables);
    configure_after_core_reset(disables, 1'b0);

    home_index  = fresh_set();
    spill_index = fresh_set();
    for (int s = 0; s < SLICES; s++) begin
      home_set[s]   = lines_of_set(home_index, s, -1, PRIMARY);
      spill_feed[s] = lines_of_set(spill_index, s, (s + 1) % SLICES, PRIMARY + SPILL_WAYS);
      foreach (home_set[s][i])
        error_lines[home_set[s][i]] = 1'b1;
      foreach (spill_feed[s][i])
        error_lines[spill_feed[s][i]] = 1'b1;
    end

    // One full home set in each slice, and two victims in the next slice's spill set
    for (int i = 0; i < PRIMARY + SPILL_WAYS; i++) begin
      step.delete();
      for (int s = 0; s < SLICES; s++) begin
        if (i < PRIMARY) begin
          home_way[s][i] = home_set[s][i];
          step.push_back(push(s % PORTS, OPCODE_READ_SHARED, any_free_core(home_set[s][i]),
                              home_set[s][i]));
        end
        step.push_back(push((s + 1) % PORTS, OPCODE_READ_SHARED, any_free_core(spill_feed[s][i]),
                            spill_feed[s][i]));
      end
      answer_all(step);
    end
    wait_quiet();
    bits = '0;
    for (int i = 0; i < PRIMARY; i++)
      bits = plru_touch(bits, i);
    for (int w = 0; w < SPILL_WAYS; w++) begin
      way  = plru_victim(bits);
      bits = plru_touch(bits, way);
      for (int s = 0; s < SLICES; s++)
        spill_way[(s + 1) % SLICES][w] = spill_feed[s][way];
    end

    // Slice s takes positions s, s+8, ... in every way of the range; spill
    // ways ride along in the first two rounds of each position
    for (int round = 0; round < way_count * ECC_POSITIONS / SLICES; round++) begin
      slot        = round % way_count;
      way         = first_way + slot;
      other_line  = (round / way_count) % 2;
      spill_round = with_spill && slot < SPILL_WAYS;
      for (int s = 0; s < SLICES; s++) begin
        position = s + SLICES * (round / way_count);
        mask     = 64'd1 << position;
        if (slot == 0) begin
          void'(ring_post(1'b1, node_of_slice(s), 4, mask[31:0], 0, '0));
          void'(ring_post(1'b1, node_of_slice(s), 5, mask[63:32], 0, '0));
        end
        void'(ring_post(1'b1, node_of_slice(s), 6, spill_round ? 32'd3 : 32'd1, 0, '0));
      end
      ring_settle();

      // Home error written by a hit on its way
      step.delete();
      for (int s = 0; s < SLICES; s++)
        step.push_back(sweep_query(s % PORTS, home_way[s][way]));
      foreach (step[s])
        expect_flags(step[s], 1'b0, 1'b0, "ecc sweep, home write");

      // Home error found, spill error written by a probe hit
      step.delete();
      for (int s = 0; s < SLICES; s++) begin
        line = other_line ? home_way[s][(way + 1) % PRIMARY] : home_way[s][way];
        home_check[s] = sweep_query(s % PORTS, line);
        if (spill_round)
          step.push_back(sweep_query((s + 2) % PORTS, spill_way[s][slot]));
      end
      for (int s = 0; s < SLICES; s++) begin
        expect_flags(home_check[s], 1'b1, 1'b0,
                     $sformatf("ecc sweep, home way %0d bit %0d", way,
                               s + SLICES * (round / way_count)));
        expect_place(home_check[s], RESULT_HIT_HOME, "ecc sweep, home");
        expected_corrected[s]++;
      end
      foreach (step[s]) begin
        expect_flags(step[s], 1'b0, 1'b0, "ecc sweep, spill write");
        expect_place(step[s], RESULT_HIT_SPILL, "ecc sweep, spill write");
      end

      // Home entry read again after its corrected write-back; spill error found
      step.delete();
      for (int s = 0; s < SLICES; s++) begin
        step.push_back(sweep_query(s % PORTS, home_way[s][way]));
        if (spill_round) begin
          line = other_line ? spill_way[s][1 - slot] : spill_way[s][slot];
          spill_check[s] = sweep_query((s + 2) % PORTS, line);
        end
      end
      foreach (step[s])
        expect_flags(step[s], 1'b0, 1'b0,
                     $sformatf("ecc sweep, home way %0d bit %0d read again", way,
                               s + SLICES * (round / way_count)));
      if (spill_round) begin
        for (int s = 0; s < SLICES; s++) begin
          expect_flags(spill_check[s], 1'b1, 1'b0,
                       $sformatf("ecc sweep, spill way %0d bit %0d", slot,
                                 s + SLICES * (round / way_count)));
          expect_place(spill_check[s], RESULT_HIT_SPILL, "ecc sweep, spill");
          expected_corrected[s]++;
        end

        // Spill entry read again
        step.delete();
        for (int s = 0; s < SLICES; s++)
          step.push_back(sweep_query((s + 2) % PORTS, spill_way[s][slot]));
        foreach (step[s])
          expect_flags(step[s], 1'b0, 1'b0,
                       $sformatf("ecc sweep, spill way %0d bit %0d read again", slot,
                                 s + SLICES * (round / way_count)));
      end

      // The flags show that each arm was used
      for (int s = 0; s < SLICES; s++)
        ring_inject_control[s] = '0;
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      injection_used(s);
      check_counters(s);
    end
    case_pass("ecc_sweep");
  endtask

  // ==========================================================================
  // FIRST_FATAL of each spill way
  // ==========================================================================

  // A core reset first, because FIRST_FATAL keeps only the first error
  task fatal_spill_way(int way);
    logic [9:0]           disables [SLICES];
    line_list_t           list;
    logic [LINE_BITS-1:0] target;
    logic [7:0]           bits;
    logic [31:0]          data;
    Request               request;
    int                   home;
    int                   spill;
    int                   set;
    int                   victim;

    no_disables(disables);
    configure_after_core_reset(disables, 1'b0);
    home  = (way == 0) ? 3 : 6;
    spill = (way == 0) ? 7 : 0;
    set   = fresh_set();
    list  = lines_of_set(set, home, spill, PRIMARY + way + 1);
    foreach (list[i])
      error_lines[list[i]] = 1'b1;
    bits = '0;
    foreach (list[i]) begin
      read_in(list[i], i % PORTS, any_free_core(list[i]));
      if (i < PRIMARY) begin
        bits = plru_touch(bits, i);
      end else begin
        victim = plru_victim(bits);
        bits   = plru_touch(bits, victim);
      end
    end
    wait_quiet();
    target = list[victim];
    check_status(1'b0);

    arm_injection(spill, 1'b1, (64'd1 << 9) | (64'd1 << 50));
    request = sweep_query(1, target);
    expect_flags(request, 1'b0, 1'b0, "spill fatal write");
    expect_place(request, RESULT_HIT_SPILL, "spill fatal write");
    request = make_request(OPCODE_QUERY, any_idle_core(target), target);
    request.lost_before = 1'b1;
    pending[2].push_back(request);
    expect_flags(request, 1'b0, 1'b1, "spill fatal read");
    expect_place(request, RESULT_MISS, "spill fatal read");
    expected_fatal[spill]++;
    wait_quiet();
    injection_used(spill);
    check_counters(spill);
    ring_read(node_of_slice(spill), 3, 1, 32'h8000_1000 | (32'(way) << 8) | 32'(set[7:0]), data);
    check_status(1'b1);
    case_pass($sformatf("first_fatal_spill_way%0d", way));
  endtask
