// Random test of the descriptor pool against a bitmap model
module tb_descriptor_pool;
  import fru_pkg::*;

  logic                 clk = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 admit_valid;
  logic [DESC_BITS-1:0] admit_descriptor;
  logic                 admit_take = 1'b0;
  logic                 spare_valid;
  logic [DESC_BITS-1:0] spare_descriptor;
  logic                 spare_take = 1'b0;
  logic                 claim_valid = 1'b0;
  logic [DESC_BITS-1:0] claim_descriptor = '0;
  logic [1:0]           claim_level = '0;
  logic [1:0]           claim_granted_level;
  logic                 free_gather_valid = 1'b0;
  logic [DESC_BITS-1:0] free_gather_descriptor = '0;
  logic [1:0]           free_gather_level = '0;
  logic                 free_insert_valid = 1'b0;
  logic [DESC_BITS-1:0] free_insert_descriptor = '0;
  logic [1:0]           free_insert_level = '0;
  logic [9:0]           descriptors_free;

  fru_descriptor_pool dut (.*);

  always #1 clk = ~clk;

  // Model
  bit       held [DESCRIPTORS];
  int       held_level [DESCRIPTORS];
  bit       claimed [DESCRIPTORS];
  bit       level_used [4][DESCRIPTORS];
  int       held_count = 0;
  int       errors = 0;
  int       admits = 0;
  int       spares = 0;
  int       starved_admit = 0;
  int       starved_spare = 0;
  bit       spare_take_last = 1'b0;
  int       take_rate = 50;
  int       spare_rate = 12;
  int       free_rate = 50;

  // The lookup takes an admission offer in the cycle after it decided on it,
  // and decides at most once every 3 cycles
  bit       admit_decided = 1'b0;
  int       admit_pending = 0;
  int       admit_wait = 0;
  int       races = 0;

  // Offers of descriptors whose level entries are all free, counted while
  // the model holds many such descriptors but the lowest free descriptor
  // has an entry taken
  int       rich_chances = 0;
  int       rich_offers = 0;

  function automatic bit rich(int d);
    return !held[d] && !level_used[1][d % (DESCRIPTORS >> 1)] && !level_used[2][d % (DESCRIPTORS >> 2)]
        && !level_used[3][d % (DESCRIPTORS >> 3)];
  endfunction

  function automatic int rich_count();
    int count = 0;
    for (int d = 0; d < DESCRIPTORS; d++) count += rich(d);
    return count;
  endfunction

  function automatic bit lowest_free_rich();
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (!held[d]) return rich(d);
    end
    return 1'b0;
  endfunction

  function automatic int expected_level(int d, int level);
    int granted = 0;
    for (int l = 1; l <= level; l++) begin
      if (level_used[l][d % (DESCRIPTORS >> l)]) break;
      granted = l;
    end
    return granted;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 10) $display("FAIL %0t: %s", $time, what);
  endtask

  int pick [$];

  task automatic step();
    int d;
    int level;
    @(negedge clk);
    admit_take = 1'b0;
    spare_take = 1'b0;
    claim_valid = 1'b0;
    free_gather_valid = 1'b0;
    free_insert_valid = 1'b0;

    // Offers must be free and distinct
    if (admit_valid && held[admit_descriptor]) fail("admit offer is held");
    if (spare_valid && held[spare_descriptor]) fail("spare offer is held");
    if (admit_valid && spare_valid && admit_descriptor == spare_descriptor) fail("offers equal");
    if (admit_valid && (DESCRIPTORS - held_count) <= DESC_RESERVE) fail("admit inside the reserve");
    if (descriptors_free != 10'(DESCRIPTORS - held_count))
      fail($sformatf("descriptors_free %0d, model %0d", descriptors_free, DESCRIPTORS - held_count));
    // The spare slot is refilled first, so a spare take restarts the admit wait
    starved_admit = (!admit_valid && !spare_take_last && (DESCRIPTORS - held_count) > DESC_RESERVE) ? starved_admit + 1 : 0;
    spare_take_last = 1'b0;
    starved_spare = (!spare_valid && held_count < DESCRIPTORS) ? starved_spare + 1 : 0;
    if (starved_admit > 4) fail($sformatf("admit offer missing, held %0d count %0d busy %0d spare %0d", held_count, dut.admit_count, dut.search_busy, dut.spare_full));
    if (starved_spare > 4) fail("spare offer missing");

    // Takes. An admission decided in the last cycle is taken now, whatever
    // the offer shows.
    if (admit_decided) begin
      if (rich_count() >= 16 && !lowest_free_rich()) begin
        rich_chances++;
        rich_offers += rich(admit_pending);
      end
      admit_take = 1'b1;
      held[admit_pending] = 1'b1;
      held_count++;
      admits++;
    end
    admit_decided = 1'b0;
    admit_wait = admit_wait > 0 ? admit_wait - 1 : 0;
    if (admit_valid && admit_wait == 0 && $urandom_range(99) < take_rate) begin
      admit_decided = 1'b1;
      admit_pending = int'(admit_descriptor);
      admit_wait = 2;
    end
    if (spare_valid && $urandom_range(99) < spare_rate) begin
      spare_take = 1'b1;
      spare_take_last = 1'b1;
      held[spare_descriptor] = 1'b1;
      held_count++;
      spares++;
      if (admit_decided && (DESCRIPTORS - held_count) == DESC_RESERVE) races++;
    end

    // Level claim on a held, unclaimed descriptor
    pick.delete();
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (held[i] && !claimed[i] && !(admit_take && admit_pending == i) && !(spare_take && spare_descriptor == i))
        pick.push_back(i);
    end
    if (pick.size() > 0 && $urandom_range(99) < 60) begin
      d = pick[$urandom_range(pick.size() - 1)];
      level = $urandom_range(3);
      claim_valid = 1'b1;
      claim_descriptor = d[DESC_BITS-1:0];
      claim_level = level[1:0];
      #0.1;
      if (int'(claim_granted_level) != expected_level(d, level))
        fail($sformatf("claim %0d level %0d granted %0d, model %0d", d, level, claim_granted_level, expected_level(d, level)));
      claimed[d] = 1'b1;
      held_level[d] = int'(claim_granted_level);
      for (int l = 1; l <= held_level[d]; l++) level_used[l][d % (DESCRIPTORS >> l)] = 1'b1;
    end

    // Frees of claimed descriptors, on both ports
    pick.delete();
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (claimed[i] && !(claim_valid && claim_descriptor == i)) pick.push_back(i);
    end
    pick.shuffle();
    if (pick.size() > 0 && $urandom_range(99) < free_rate) begin
      d = pick.pop_front();
      free_gather_valid = 1'b1;
      free_gather_descriptor = d[DESC_BITS-1:0];
      free_gather_level = held_level[d][1:0];
      release_model(d);
    end
    if (pick.size() > 0 && $urandom_range(99) < free_rate) begin
      d = pick.pop_front();
      free_insert_valid = 1'b1;
      free_insert_descriptor = d[DESC_BITS-1:0];
      free_insert_level = held_level[d][1:0];
      release_model(d);
    end
  endtask

  task automatic release_model(int d);
    for (int l = 1; l <= held_level[d]; l++) level_used[l][d % (DESCRIPTORS >> l)] = 1'b0;
    held[d] = 1'b0;
    claimed[d] = 1'b0;
    held_count--;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // Fill to exhaustion, then churn, then drain back
    take_rate = 100;
    free_rate = 0;
    repeat (1500) step();
    if (held_count != DESCRIPTORS) fail($sformatf("only %0d taken when filling", held_count));
    take_rate = 60;
    free_rate = 45;
    repeat (20000) step();

    // Hover at the reserve, where a spare take can meet an admission decided
    // with one descriptor above it
    take_rate = 90;
    spare_rate = 40;
    free_rate = 8;
    repeat (20000) step();
    spare_rate = 12;
    take_rate = 0;
    free_rate = 100;
    repeat (800) step();
    repeat (8) step();
    if (descriptors_free != 10'(DESCRIPTORS)) fail("not all free at the end");

    $display("admits %0d, spares %0d, spare takes beside an admission at the reserve %0d", admits, spares, races);
    if (races == 0) fail("no spare take met an admission at the reserve");

    // The entries can be claimed between the search and the take, so a few
    // offers lose their free entries on the way
    $display("offers with free level entries: %0d of %0d taken while 16 or more were free and the lowest was not", rich_offers, rich_chances);
    if (rich_chances < 200) fail("too few takes while descriptors with free level entries were plentiful");
    if (rich_offers * 100 < rich_chances * 95) fail("descriptors with free level entries not handed out first");
    if (errors == 0) begin
      $display("descriptor pool: 1 passed, 0 failed");
    end else begin
      $display("descriptor pool: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
