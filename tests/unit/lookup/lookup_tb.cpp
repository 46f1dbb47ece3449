// Context lookup against a sequential model of the table, with the insert
// engine, free lists, descriptor pool and gather around it as simple models.
// Table state only changes from outside between bursts of headers, so every
// verdict in a burst can be predicted exactly.
#include "Vlookup_harness.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

enum Kind { INSERT = 0, PASS_ROOM = 1, PASS_REFUSED = 2, PASS_UNSUPPORTED = 3, DROP = 4 };
enum Drop {
  NONE = 0, LATE = 1, NO_CELLS = 2, NO_DESC = 3, MALFORMED = 4, QUEUE_FULL = 6,
  DISABLED = 7, OVERFLOW = 9
};
enum Source { LIST0 = 0, LIST1 = 1, FRESH = 2 };

constexpr int kContexts = 256;
constexpr int kRefused = 16;
constexpr int kQueue = 16;
constexpr int kHeaders = 4;
constexpr int kJobs = 32;
constexpr int kReserve = 4;

std::mt19937_64 rng(7);
unsigned pick(unsigned low, unsigned high) {
  return low + static_cast<unsigned>(rng() % (high - low + 1));
}
bool chance(unsigned percent) { return pick(1, 100) <= percent; }

struct Key {
  bool ipv6 = false;
  std::array<uint32_t, 9> word{};  // word[0] is bits 31:0
  bool operator==(const Key& other) const { return ipv6 == other.ipv6 && word == other.word; }
  bool operator<(const Key& other) const {
    if (ipv6 != other.ipv6) return ipv6 < other.ipv6;
    return word < other.word;
  }
  uint32_t fold() const {
    uint32_t h = 0;
    for (uint32_t w : word) h ^= w;
    return h;
  }
  unsigned set() const {
    uint32_t h = fold();
    return (h & 63) ^ ((h >> 16) & 63);
  }
  unsigned signature() const {
    uint32_t h = fold();
    return ((h >> 8) & 255) ^ ((h >> 24) & 255);
  }
};

Key random_key(bool ipv6) {
  Key key;
  key.ipv6 = ipv6;
  if (ipv6) {
    for (auto& w : key.word) w = static_cast<uint32_t>(rng());
  } else {
    key.word[0] = static_cast<uint32_t>(rng());
    key.word[1] = static_cast<uint32_t>(rng());
    key.word[2] = static_cast<uint32_t>(rng()) & 0xffffff;
  }
  return key;
}

// A key of the same fold, so of the same set, signature and every other fold
// bit: the low word (the identification) and the word above it take the same
// change
Key fold_twin(const Key& base) {
  Key other = base;
  uint32_t change = 0;
  while (change == 0) change = static_cast<uint32_t>(rng()) & (base.ipv6 ? 0xffffffffu : 0xffffu);
  other.word[0] ^= change;
  other.word[1] ^= change;
  return other;
}

struct Header {
  Key key;
  unsigned offset8 = 0;
  bool more = true;
  unsigned header_bytes = 20;
  unsigned payload_bytes = 0;
  unsigned frag_header_at = 0;
  bool unsupported = false;
  bool malformed = false;
  bool enabled = true;  // ENABLE as driven in the cycle of the header
  uint64_t sent = 0;
  int gap_before = -1;  // idle cycles ahead of it, when not the bench's own
};

unsigned cells_for(unsigned bytes) { return std::min(255u, (bytes + 63) / 64); }

Header fragment(const Key& key) {
  Header h;
  h.key = key;
  h.offset8 = chance(20) ? 0 : pick(1, 8000);
  h.more = chance(80);
  if (key.ipv6) {
    h.frag_header_at = 8 * pick(5, 15);
    h.header_bytes = h.frag_header_at + 8;
  } else {
    h.header_bytes = 4 * pick(5, 15);
  }
  h.payload_bytes = chance(10) ? pick(0, 9000) : 8 * pick(1, 180);
  return h;
}

struct Expected {
  int kind;
  int drop;
  int context = -1;
  unsigned cells = 0;
  int source = -1;
  unsigned descriptor = 0;
  bool take_descriptor = false;
};

struct Context {
  bool live = false;
  bool closing = false;
  bool free_wanted = false;
  int pending = 0;
  bool linked = false;  // a job has been linked, not dropped
  Key key;
  std::array<uint32_t, 4> word{};
  bool expired = false;
};

class Bench {
 public:
  Vlookup_harness dut;
  uint64_t cycle = 0;
  unsigned long failures = 0;
  unsigned long verdicts = 0;
  std::map<std::string, unsigned long> tally;

  // Model
  Context context[kContexts];
  bool refused_live[kRefused] = {};
  Key refused_key[kRefused];
  bool refusing[64] = {};
  unsigned fresh = 1536, list0 = 0, list1 = 0;
  unsigned shown_cells[3] = {1536, 0, 0};
  std::vector<unsigned> descriptors;
  int queue_used = 0;
  int queue_limit = kQueue;
  bool enable = true;
  bool forget_refused = false;
  unsigned timeout = 4000;
  unsigned tick_cycles = 1000;
  unsigned now = 0;
  unsigned tick_count = 0;

  // Traffic
  std::deque<Header> to_send;
  std::deque<Header> in_flight;
  int gap = 0;
  int max_gap = 0;

  // The writer's room as driven in the last two cycles. A verdict may only
  // follow room seen two cycles before it.
  bool writer_room = true;
  bool room_driven[2] = {false, false};
  bool fixed_gap = false;
  unsigned max_latency = 0;
  uint64_t last_verdict = 0;
  unsigned long back_to_back_verdicts = 0;
  unsigned long interval_sum = 0;

  // Events toward the lookup, one of each kind per cycle. A dropped release
  // is a job that the writer dropped at its last beat.
  std::deque<int> releases, dropped_releases, closes, frees;
  bool accept_expires = true;
  std::vector<int> expired_list;

  // The engine takes every insert at once, one release a cycle
  bool auto_release = false;

  // Verdicts recorded without the model, for races that it can't time, with
  // the cycles of insert verdicts and of new expiries
  bool observe = false;
  std::vector<std::pair<int, int>> observed;
  std::map<int, uint64_t> inserted_at;
  std::vector<std::pair<int, uint64_t>> expired_at;
  bool expire_seen = false;

  // Bank C traffic of the engine model
  bool engine_traffic = true;
  struct Read { int context; std::array<uint32_t, 4> word; uint64_t due; };
  std::deque<Read> reads;
  unsigned long engine_reads = 0, engine_writes = 0;

  void miss(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    if (failures < 20) {
      va_list args;
      va_start(args, format);
      printf("MISS cycle %lu: ", static_cast<unsigned long>(cycle));
      vprintf(format, args);
      printf("\n");
      va_end(args);
    }
    failures++;
  }

  void reset_model() {
    for (auto& c : context) c = Context();
    for (auto& r : refused_live) r = false;
    for (auto& r : refusing) r = false;
    fresh = 1536;
    list0 = list1 = 0;
    descriptors.clear();
    for (unsigned d = 0; d < 512; d++) descriptors.push_back(511 - d);
    queue_used = 0;
    now = 0;
    tick_count = 0;
    releases.clear();
    dropped_releases.clear();
    closes.clear();
    frees.clear();
    reads.clear();
    in_flight.clear();
    to_send.clear();
  }

  void reset() {
    dut.reset_n = 0;
    dut.header_valid = 0;
    dut.context_request = 0;
    dut.close_valid = 0;
    dut.pending_release_valid = 0;
    dut.pending_release_dropped = 0;
    dut.context_free_valid = 0;
    dut.expire_ready = 0;
    // Settings come from the register domain, which a core reset leaves alone
    dut.enable = enable;
    dut.timeout = timeout;
    dut.tick_cycles = tick_cycles;
    for (int i = 0; i < 5; i++) edge();
    dut.reset_n = 1;
    reset_model();
    drive();
  }

  void edge() {
    // Settle the inputs with the clock low first, so the clock gates see them
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    cycle++;
    if (dut.reset_n) {
      if (tick_count >= tick_cycles) {
        tick_count = 0;
        now = (now + 1) & 4095;
      } else {
        tick_count++;
      }
    }
  }

  // Model of one decision, applied in verdict order
  Expected decide(const Header& h) {
    Expected e;
    unsigned set = h.key.set();
    bool stores = false, inserts = false, allocating = false, records = false;
    int target = -1;
    e.kind = DROP;
    e.drop = NONE;
    if (h.unsupported) {
      e.kind = PASS_UNSUPPORTED;
      stores = true;
    } else if (h.malformed) {
      e.drop = MALFORMED;
    } else if (!h.enabled) {
      e.kind = PASS_UNSUPPORTED;
      e.drop = DISABLED;
      stores = true;
    } else {
      for (int way = 0; way < 4; way++) {
        const Context& c = context[4 * set + way];
        if (c.live && c.key == h.key) target = 4 * set + way;
      }
      bool refused = false;
      for (int i = 0; i < kRefused; i++) refused |= refused_live[i] && refused_key[i] == h.key;
      refused &= !forget_refused;
      bool room = false;
      int free_way = -1;
      for (int way = 3; way >= 0; way--) {
        if (!context[4 * set + way].live) {
          room = true;
          free_way = way;
        }
      }
      if (target >= 0) {
        if (context[target].closing) {
          e.drop = LATE;
        } else {
          e.kind = INSERT;
          stores = inserts = true;
        }
      } else if (refused) {
        e.kind = PASS_REFUSED;
        stores = true;
      } else if (refusing[set] || !room) {
        e.kind = PASS_ROOM;
        stores = records = true;
      } else {
        e.kind = INSERT;
        stores = inserts = allocating = true;
        target = 4 * set + free_way;
      }
    }

    if (records) {
      int slot = -1;
      for (int i = kRefused - 1; i >= 0; i--) {
        if (!refused_live[i]) slot = i;
      }
      if (slot >= 0) {
        refused_live[slot] = true;
        refused_key[slot] = h.key;
      } else {
        refusing[set] = true;
      }
    }

    if (stores) {
      unsigned stored_header = h.key.ipv6 ? h.frag_header_at : h.header_bytes;
      unsigned bytes = inserts ? h.payload_bytes + (h.offset8 == 0 ? stored_header : 0)
                               : h.payload_bytes + h.header_bytes;
      unsigned cells = cells_for(bytes);
      int source = -1;
      unsigned larger = list1 > list0 ? list1 : list0;
      if (fresh >= cells) {
        source = FRESH;
      } else if (larger >= cells) {
        source = list1 > list0 ? LIST1 : LIST0;
      }
      bool descriptor_ok = descriptors.size() > kReserve;
      if (source < 0) {
        e.kind = DROP;
        e.drop = NO_CELLS;
      } else if (inserts && !descriptor_ok) {
        e.kind = DROP;
        e.drop = NO_DESC;
      } else if (queue_used >= queue_limit) {
        e.kind = DROP;
        e.drop = QUEUE_FULL;
      } else {
        e.cells = cells;
        e.source = source;
        if (source == FRESH) fresh -= cells;
        if (source == LIST0) list0 -= cells;
        if (source == LIST1) list1 -= cells;
        queue_used++;
        if (inserts) {
          e.take_descriptor = true;
          e.descriptor = descriptors.back();
          descriptors.pop_back();
          e.context = target;
          Context& c = context[target];
          if (allocating) {
            c = Context();
            c.live = true;
            c.key = h.key;
            c.word = {h.key.ipv6 ? h.key.word[0] : 0u, 0u, 0u, 0u};
            c.word[3] = (now & 4095) << (105 - 96);
          }
          c.pending++;
        }
      }
    }
    return e;
  }

  void check_verdict() {
    if (in_flight.empty()) {
      miss("verdict with no header");
      return;
    }
    Header h = in_flight.front();
    in_flight.pop_front();
    verdicts++;
    unsigned latency = static_cast<unsigned>(cycle - h.sent);
    max_latency = std::max(max_latency, latency);
    if (last_verdict && cycle - last_verdict <= 6) {
      interval_sum += cycle - last_verdict;
      back_to_back_verdicts++;
    }
    last_verdict = cycle;
    // One overflow verdict covers a run of headers, counted in its cells field
    if (dut.v_kind == DROP && dut.v_drop == OVERFLOW) {
      tally["drop overflow"]++;
      if (dut.cell_reserve_valid || dut.descriptor_take || dut.queue_reserve) {
        miss("reservation with an overflow drop");
      }
      if (dut.v_cells == 0) miss("overflow verdict for no header");
      for (unsigned more = 1; more < dut.v_cells; more++) {
        if (in_flight.empty()) {
          miss("overflow verdict for %u headers, only %u sent", dut.v_cells, more);
          break;
        }
        in_flight.pop_front();
        tally["drop overflow"]++;
      }
      return;
    }
    if (observe) {
      observed.push_back({dut.v_kind, dut.v_context});
      if (dut.v_kind == INSERT && !inserted_at.count(dut.v_context)) inserted_at[dut.v_context] = cycle;
      return;
    }
    Expected e = decide(h);
    if (auto_release && e.kind == INSERT) releases.push_back(e.context);
    static const char* kinds[] = {"insert", "pass room", "pass refused", "pass unsupported", "drop"};
    std::string name = kinds[e.kind];
    if (e.kind == DROP) name += " " + std::to_string(e.drop);
    tally[name]++;
    if (dut.v_kind != e.kind || dut.v_drop != e.drop) {
      miss("verdict %d/%d, expected %d/%d (set %u)", dut.v_kind, dut.v_drop, e.kind, e.drop,
           h.key.set());
      return;
    }
    bool admitted = e.source >= 0;
    if (dut.cell_reserve_valid != admitted || dut.queue_reserve != admitted) {
      miss("reservation %d/%d for admitted %d", dut.cell_reserve_valid, dut.queue_reserve,
           admitted);
    }
    if (admitted && (dut.cell_reserve_cells != e.cells || dut.cell_reserve_source != e.source ||
                     dut.v_cells != e.cells || dut.v_source != e.source)) {
      miss("cells %u from %u, expected %u from %d", dut.cell_reserve_cells,
           dut.cell_reserve_source, e.cells, e.source);
    }
    if (dut.descriptor_take != e.take_descriptor) miss("descriptor take %d", dut.descriptor_take);
    if (e.take_descriptor && dut.v_descriptor != e.descriptor) {
      miss("descriptor %u, expected %u", dut.v_descriptor, e.descriptor);
    }
    if (e.kind == INSERT && dut.v_context != e.context) {
      miss("context %u, expected %d", dut.v_context, e.context);
    }
    if (dut.v_payload_bytes != h.payload_bytes) miss("fragment fields not carried");
  }

  void check_outputs() {
    if (!dut.events_quiet) miss("events driven");
    if (observe && dut.expire_valid && !expire_seen) expired_at.push_back({dut.expire_context, cycle});
    expire_seen = dut.expire_valid;
    if (dut.verdict_valid) {
      if (!room_driven[1]) miss("verdict while the writer had no room");
      check_verdict();
    } else if (dut.cell_reserve_valid || dut.descriptor_take || dut.queue_reserve) {
      miss("reservation without a verdict");
    }
    if (dut.context_read_valid) {
      if (reads.empty() || reads.front().due != cycle) {
        miss("unexpected bank C read data");
      } else {
        const Read& r = reads.front();
        for (int i = 0; i < 4; i++) {
          if (dut.context_read_data[i] != r.word[i]) {
            miss("bank C word %d of context %d: %08x, expected %08x", i, r.context,
                 dut.context_read_data[i], r.word[i]);
            break;
          }
        }
        reads.pop_front();
      }
    }
    if (!reads.empty() && reads.front().due < cycle) {
      miss("bank C read lost");
      reads.pop_front();
    }
  }

  // Inputs for the cycle that follows the last edge
  void drive() {
    dut.enable = enable;
    dut.timeout = timeout;
    dut.tick_cycles = tick_cycles;
    // The free list shows a reserve in its counts in the cycle after the
    // reserve pulse, which comes with the verdict
    dut.cells_available_fresh = shown_cells[0];
    dut.cells_available_list0 = shown_cells[1];
    dut.cells_available_list1 = shown_cells[2];
    shown_cells[0] = fresh;
    shown_cells[1] = list0;
    shown_cells[2] = list1;
    dut.descriptor_offer_valid = descriptors.size() > kReserve;
    dut.descriptor_offer = descriptors.empty() ? 0 : descriptors.back();
    dut.queue_space = queue_used < queue_limit;
    room_driven[1] = room_driven[0];
    room_driven[0] = writer_room;
    dut.verdict_room = writer_room;

    dut.header_valid = 0;
    if (!to_send.empty() && gap <= 0) {
      Header& h = to_send.front();
      dut.header_valid = 1;
      dut.h_ipv6 = h.key.ipv6;
      for (int i = 0; i < 9; i++) dut.h_key[i] = h.key.word[i];
      dut.h_offset8 = h.offset8;
      dut.h_more = h.more;
      dut.h_header_bytes = h.header_bytes;
      dut.h_payload_bytes = h.payload_bytes;
      dut.h_frag_header_at = h.frag_header_at;
      dut.h_unsupported = h.unsupported;
      dut.h_malformed = h.malformed;
      h.sent = cycle;
      h.enabled = enable;
      in_flight.push_back(h);
      to_send.pop_front();
      gap = fixed_gap ? max_gap : max_gap ? static_cast<int>(pick(0, max_gap)) : 0;
      if (!to_send.empty() && to_send.front().gap_before >= 0) gap = to_send.front().gap_before;
    } else {
      gap--;
    }

    dut.pending_release_valid = 0;
    dut.pending_release_dropped = 0;
    if (!releases.empty() || !dropped_releases.empty()) {
      bool dropped = releases.empty();
      std::deque<int>& from = dropped ? dropped_releases : releases;
      int id = from.front();
      from.pop_front();
      dut.pending_release_valid = 1;
      dut.pending_release_context = id;
      dut.pending_release_dropped = dropped;
      Context& c = context[id];
      c.pending--;
      queue_used--;
      if (!dropped) c.linked = true;
      // An empty context goes with its last pending job
      if (dropped && !c.linked && c.pending == 0) c.live = false;
    }
    dut.close_valid = 0;
    if (!closes.empty()) {
      int id = closes.front();
      closes.pop_front();
      dut.close_valid = 1;
      dut.close_context = id;
      context[id].closing = true;
    }
    dut.context_free_valid = 0;
    if (!frees.empty()) {
      int id = frees.front();
      frees.pop_front();
      dut.context_free_valid = 1;
      dut.context_free_id = id;
      context[id].free_wanted = true;
    }
    for (auto& c : context) {
      if (c.live && c.free_wanted && c.pending == 0) c.live = false;
    }
    dut.expire_ready = accept_expires && chance(60);
    if (dut.expire_valid && dut.expire_ready) {
      int id = dut.expire_context;
      Context& c = context[id];
      unsigned arrival = (c.word[3] >> 9) & 4095;
      unsigned age = (now - arrival) & 4095;
      if (!c.live || c.closing || c.pending != 0 || c.free_wanted || age < timeout) {
        miss("expire of context %d (live %d closing %d pending %d age %u)", id, c.live, c.closing,
             c.pending, age);
      }
      if (c.expired) miss("second expire of context %d", id);
      c.expired = true;
      expired_list.push_back(id);
      // The engine queues the discard and closes the context
      closes.push_back(id);
    }

    // Engine traffic on bank C: reads anywhere live, writes keep the key and arrival
    dut.context_request = 0;
    if (engine_traffic && chance(60)) {
      int id = static_cast<int>(pick(0, kContexts - 1));
      if (context[id].live) {
        bool write = chance(40);
        dut.context_request = 1;
        dut.context_write = write;
        dut.context_address = id;
        std::array<uint32_t, 4> word = context[id].word;
        if (write) {
          word[1] = static_cast<uint32_t>(rng());
          word[2] = static_cast<uint32_t>(rng());
          word[3] = (word[3] & (4095u << 9)) | (static_cast<uint32_t>(rng()) & 0x1ff);
        }
        for (int i = 0; i < 4; i++) dut.context_write_data[i] = word[i];
        if (dut.context_grant) {
          if (write) {
            context[id].word = word;
            engine_writes++;
          } else {
            reads.push_back({id, word, cycle + 2});
            engine_reads++;
          }
        }
      }
    }
  }

  void step() {
    edge();
    check_outputs();
    drive();
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; i++) step();
  }

  void drain() {
    int guard = 0;
    while ((!to_send.empty() || !in_flight.empty()) && guard++ < 2000) step();
    if (!in_flight.empty()) {
      miss("%zu headers without a verdict", in_flight.size());
      in_flight.clear();
    }
    run(8);
  }

  // What the insert engine and the gather would do between bursts
  void settle(bool complete_some) {
    for (int id = 0; id < kContexts; id++) {
      Context& c = context[id];
      for (int i = 0; i < c.pending; i++) {
        if (chance(85)) (chance(30) ? dropped_releases : releases).push_back(id);
      }
      if (complete_some && c.live && !c.closing && chance(25)) {
        closes.push_back(id);
        frees.push_back(id);
      }
    }
    std::shuffle(releases.begin(), releases.end(), rng);
    std::shuffle(dropped_releases.begin(), dropped_releases.end(), rng);
    // Frees must follow the close of the same context
    while (!releases.empty() || !dropped_releases.empty() || !closes.empty() || !frees.empty()) step();
    run(300);
    if (chance(30)) queue_used = static_cast<int>(pick(0, kQueue));
    if (chance(20)) fresh = pick(0, 200), list0 = pick(0, 300), list1 = pick(0, 300);
    else if (chance(30)) fresh = 1536, list0 = list1 = 0;
    while (descriptors.size() < 512 && chance(90)) {
      unsigned d = pick(0, 511);
      if (std::find(descriptors.begin(), descriptors.end(), d) == descriptors.end()) {
        descriptors.push_back(d);
      }
    }
    if (chance(5)) {
      while (descriptors.size() > kReserve + pick(0, 1)) descriptors.pop_back();
    }
    run(2);
    int live = 0;
    for (auto& c : context) live += c.live;
    if (dut.contexts_live != static_cast<unsigned>(live)) {
      miss("contexts_live %u, model %d", dut.contexts_live, live);
    }
  }

  void send(const Header& h) { to_send.push_back(h); }

  void replenish() {
    queue_used = 0;
    fresh = 1536;
    while (descriptors.size() < 512) {
      unsigned d = pick(0, 511);
      if (std::find(descriptors.begin(), descriptors.end(), d) == descriptors.end()) {
        descriptors.push_back(d);
      }
    }
  }

  // Small fragments sent no more at a time than the lookup holds, so admission
  // never fails
  void send_all(const std::vector<Key>& keys) {
    for (size_t i = 0; i < keys.size(); i++) {
      Header h = fragment(keys[i]);
      h.payload_bytes = 64;
      send(h);
      if (i % kHeaders == kHeaders - 1) {
        drain();
        replenish();
      }
    }
    drain();
    replenish();
  }
};

// Keys that crowd a few sets, with pairs that share a set and signature and
// pairs that share the whole fold
std::vector<Key> make_pool(int crowded_sets, int per_set, int twins, int scattered) {
  std::vector<Key> pool;
  for (int s = 0; s < crowded_sets; s++) {
    unsigned set = pick(0, 63);
    int found = 0;
    while (found < per_set) {
      Key key = random_key(chance(50));
      if (key.set() == set) {
        pool.push_back(key);
        found++;
      }
    }
  }
  for (int t = 0; t < twins && !pool.empty(); t++) {
    Key base = pool[pick(0, static_cast<unsigned>(pool.size() - 1))];
    if (t % 2) {
      Key other = fold_twin(base);
      if (std::find(pool.begin(), pool.end(), other) == pool.end()) pool.push_back(other);
      continue;
    }
    for (int attempt = 0; attempt < 2000000; attempt++) {
      Key other = base;
      if (base.ipv6) {
        other.word[0] = static_cast<uint32_t>(rng());
      } else {
        other.word[0] = (base.word[0] & 0xffff0000u) | (rng() & 0xffff);
        other.word[1] = static_cast<uint32_t>(rng());
      }
      if (!(other == base) && other.set() == base.set() && other.signature() == base.signature()) {
        pool.push_back(other);
        break;
      }
    }
  }
  for (int i = 0; i < scattered; i++) pool.push_back(random_key(chance(50)));
  return pool;
}

void random_episode(Bench& bench, int bursts) {
  std::vector<Key> pool = make_pool(6, 8, 6, 60);
  bench.reset();
  bench.timeout = 4000;
  bench.tick_cycles = 100000;
  size_t previous = 0;
  for (int burst = 0; burst < bursts; burst++) {
    bench.enable = !chance(5);
    bench.max_gap = chance(30) ? 0 : static_cast<int>(pick(1, 6));
    int count = static_cast<int>(pick(1, bench.max_gap == 0 ? 12 : 30));
    for (int i = 0; i < count; i++) {
      size_t index = chance(50) ? previous : pick(0, static_cast<unsigned>(pool.size() - 1));
      previous = index;
      Header h = fragment(pool[index]);
      if (chance(4)) h.unsupported = true;
      else if (chance(4)) h.malformed = true;
      bench.send(h);
    }
    bench.drain();
    bench.settle(chance(60));
  }
}

// Back-to-back headers: one verdict per period and nothing lost within the queue
void throughput_case(Bench& bench) {
  bench.reset();
  bench.engine_traffic = true;
  bench.max_gap = 0;
  std::vector<Key> pool = make_pool(0, 0, 0, 40);
  for (int i = 0; i < 8; i++) bench.send(fragment(pool[i % pool.size()]));
  bench.back_to_back_verdicts = 0;
  bench.interval_sum = 0;
  bench.last_verdict = 0;
  bench.drain();
  double interval = bench.back_to_back_verdicts
                        ? static_cast<double>(bench.interval_sum) / bench.back_to_back_verdicts
                        : 0;
  printf("lookup: 8 back-to-back headers, verdict every %.2f cycles, latency up to %u\n",
         interval, bench.max_latency);
  if (interval > 3.01 || interval == 0) bench.miss("verdict interval %.2f", interval);
  bench.settle(true);

  // Headers three cycles apart never overflow the queue, and one alone is quick
  bench.max_gap = 2;
  bench.fixed_gap = true;
  unsigned long before = bench.tally["drop overflow"];
  for (int i = 0; i < 200; i++) bench.send(fragment(pool[pick(0, 39)]));
  bench.drain();
  bench.fixed_gap = false;
  if (bench.tally["drop overflow"] != before) bench.miss("overflow at one header per period");
  bench.settle(true);
  bench.max_latency = 0;
  bench.send(fragment(pool[0]));
  bench.drain();
  printf("lookup: one header alone, verdict after %u cycles\n", bench.max_latency);
  if (bench.max_latency > 12) bench.miss("latency %u", bench.max_latency);
  bench.settle(true);
}

// Queue overflow: a long burst of headers every cycle
void overflow_case(Bench& bench) {
  bench.reset();
  bench.max_gap = 0;
  std::vector<Key> pool = make_pool(0, 0, 0, 40);
  unsigned long before = bench.tally["drop overflow"];
  for (int i = 0; i < 40; i++) bench.send(fragment(pool[i % pool.size()]));
  bench.drain();
  unsigned long lost = bench.tally["drop overflow"] - before;
  printf("lookup: 40 headers on consecutive cycles, %lu dropped for overflow\n", lost);
  if (lost == 0) bench.miss("no overflow with 40 headers back to back");
  bench.settle(false);
}

// Held writer: no room for 700 cycles while a header comes every cycle. The
// lookup holds its verdicts, and the overflow verdicts that follow must cover
// every header that it could not queue, more than 255 of them.
void held_writer_case(Bench& bench) {
  bench.reset();
  bench.max_gap = 0;
  std::vector<Key> pool = make_pool(0, 0, 0, 40);
  unsigned long before = bench.tally["drop overflow"];
  bench.writer_room = false;
  for (int i = 0; i < 700; i++) bench.send(fragment(pool[i % pool.size()]));
  while (!bench.to_send.empty()) bench.step();
  bench.run(20);
  bench.writer_room = true;
  bench.drain();
  unsigned long lost = bench.tally["drop overflow"] - before;
  printf("lookup: 700 headers while the writer had no room, %lu dropped for overflow\n", lost);
  if (lost <= 255) bench.miss("only %lu headers dropped for overflow", lost);
  bench.settle(false);
}

// Timeouts: idle contexts expire once, busy or closing ones never
void timeout_case(Bench& bench) {
  bench.reset();
  // Ticks of 8 cycles keep the timeout plus the ticks in one scan round
  // (16,384 cycles) below 4,096, as the specification requires
  bench.tick_cycles = 7;
  bench.timeout = 300;
  bench.max_gap = 4;
  bench.expired_list.clear();
  std::vector<Key> pool = make_pool(0, 0, 0, 30);
  bench.send_all(pool);
  std::vector<int> held;
  for (int id = 0; id < kContexts; id++) {
    Context& c = bench.context[id];
    if (!c.live) continue;
    if (held.size() < 3) {
      held.push_back(id);
      continue;
    }
    for (int i = 0; i < c.pending; i++) bench.releases.push_back(id);
  }
  int closed = -1;
  for (int id = 0; id < kContexts; id++) {
    Context& c = bench.context[id];
    if (c.live && std::find(held.begin(), held.end(), id) == held.end()) {
      closed = id;
      bench.closes.push_back(id);
      break;
    }
  }
  // Wait the timeout plus a full scan round and a tick of slack
  bench.run(300 * 8 + 16384 + 200);
  int idle = 0;
  for (int id = 0; id < kContexts; id++) {
    Context& c = bench.context[id];
    bool is_held = std::find(held.begin(), held.end(), id) != held.end();
    if (!c.live) continue;
    if (is_held || id == closed) {
      if (c.expired) bench.miss("context %d expired while busy or closing", id);
    } else {
      idle++;
      if (!c.expired) bench.miss("idle context %d not expired", id);
    }
  }
  printf("lookup: %d idle contexts, %zu expired, %zu held back\n", idle,
         bench.expired_list.size(), held.size());
}

// Dropped fragments of new keys release their contexts while the scanner
// goes round with a timeout of 0, at every offset from the scanner's visit
// to the context. A context freed by its dropped job is never expired,
// before or after the free.
void drop_timeout_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 7;
  bench.timeout = 0;
  bench.max_gap = 4;
  bench.expired_list.clear();
  size_t dropped = 0, bad = 0;
  for (int batch = 0; batch < 6; batch++) {
    // Fewer new keys than the job table holds, each with one pending job
    std::vector<Key> pool = make_pool(0, 0, 0, 30);
    bench.send_all(pool);
    std::vector<int> held;
    for (int id = 0; id < kContexts; id++) {
      if (bench.context[id].live && bench.context[id].pending == 1) held.push_back(id);
    }
    // The scanner checks a context in the last cycle of the 64 in which it
    // points at it. Each context is dropped at its own offset from the first
    // of those cycles, 32 to 95, so over the batches the drops fall at every
    // cycle from half a step before the check to half a step after it.
    for (size_t i = 0; i < held.size(); i++) {
      int id = held[i];
      int offset = static_cast<int>((batch * 30 + i) % 64) + 32;
      unsigned target = static_cast<unsigned>(id);
      int guard = 0;
      while (bench.dut.scan_position == target && guard++ < 40000) bench.step();
      while (bench.dut.scan_position != target && guard++ < 40000) bench.step();
      bench.run(offset);
      bench.dropped_releases.push_back(id);
      dropped++;
    }
    bench.run(200);
    for (int id : bench.expired_list) {
      if (std::find(held.begin(), held.end(), id) != held.end()) bad++;
    }
    bench.expired_list.clear();
  }
  printf("lookup: %zu dropped contexts released beside the scanner's visits, %zu expired\n",
         dropped, bad);
  if (bad) bench.miss("%zu contexts expired around their dropped release", bad);
  bench.timeout = 4000;
  bench.settle(false);
}

// Refused keys and refusing sets, with ageing
void refusal_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 3;
  bench.timeout = 500;
  bench.max_gap = 3;
  bench.accept_expires = false;
  // 5 sets of 8 keys: 4 live and 4 refused in each, so the table overflows by 4
  std::vector<Key> pool = make_pool(5, 8, 0, 0);
  bench.send_all(pool);
  int refusing_sets = 0;
  for (bool r : bench.refusing) refusing_sets += r;
  printf("lookup: refused table full, %d sets refusing\n", refusing_sets);
  if (refusing_sets == 0) bench.miss("no refusing set");
  // Complete every datagram so the ways free, then a refused key still passes
  for (int id = 0; id < kContexts; id++) {
    Context& c = bench.context[id];
    if (!c.live) continue;
    for (int i = 0; i < c.pending; i++) bench.releases.push_back(id);
    bench.closes.push_back(id);
    bench.frees.push_back(id);
  }
  while (!bench.releases.empty() || !bench.closes.empty() || !bench.frees.empty()) bench.step();
  bench.run(300);
  unsigned long refused_before = bench.tally["pass refused"] + bench.tally["pass room"];
  bench.send_all(pool);
  printf("lookup: with every way free, %lu of %zu keys still passed\n",
         bench.tally["pass refused"] + bench.tally["pass room"] - refused_before, pool.size());
  // After the timeout and one ageing round everything is new again
  for (int id = 0; id < kContexts; id++) {
    Context& c = bench.context[id];
    if (!c.live) continue;
    for (int i = 0; i < c.pending; i++) bench.releases.push_back(id);
    bench.closes.push_back(id);
    bench.frees.push_back(id);
  }
  while (!bench.releases.empty() || !bench.closes.empty() || !bench.frees.empty()) bench.step();
  bench.run(500 * 4 + 1024 + 200);
  for (auto& r : bench.refused_live) r = false;
  for (auto& r : bench.refusing) r = false;
  unsigned long inserts_before = bench.tally["insert"];
  bench.send_all(pool);
  printf("lookup: after ageing, %lu of %zu keys allocated again\n",
         bench.tally["insert"] - inserts_before, pool.size());
  bench.accept_expires = true;
}

// Refused keys that differ only above their low 32 bits (the IPv6
// identification, or the IPv4 protocol and identification with a byte of the
// destination): each is still told apart from the others and from new keys
void shared_low_word_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 100000;
  bench.timeout = 4000;
  bench.max_gap = 3;
  bench.accept_expires = false;
  std::vector<Key> pool;
  for (int crowd = 0; crowd < 2; crowd++) {
    bool ipv6 = crowd == 0;
    uint32_t low = static_cast<uint32_t>(rng());
    if (!ipv6) low &= 0xffffff;
    unsigned set = pick(0, 63);
    int found = 0;
    while (found < 10) {
      Key key = random_key(ipv6);
      key.word[0] = low;
      if (key.set() == set) {
        pool.push_back(key);
        found++;
      }
    }
  }
  // Four keys of each set take its ways, the other six are refused
  bench.send_all(pool);
  unsigned long refused_before = bench.tally["pass refused"];
  std::vector<Key> again(pool);
  std::shuffle(again.begin(), again.end(), rng);
  bench.send_all(again);
  unsigned long refused = bench.tally["pass refused"] - refused_before;
  printf("lookup: %zu keys sharing their low word in two full sets, %lu refused again\n",
         pool.size(), refused);
  if (refused != 12) bench.miss("%lu refused keys found again, 12 expected", refused);
  bench.accept_expires = true;
}

// ENABLE changing while headers wait: each header keeps the value driven in
// its own cycle, for its probe and its decision alike, so a live key never
// gets a second context
void enable_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 100000;
  bench.timeout = 4000;
  bench.enable = true;
  bench.max_gap = 3;
  std::vector<Key> pool = make_pool(2, 4, 3, 10);
  bench.send_all(pool);
  unsigned long before = bench.verdicts;
  for (int round = 0; round < 8; round++) {
    for (int id = 0; id < kContexts; id++) {
      for (int i = 0; i < bench.context[id].pending; i++) bench.releases.push_back(id);
    }
    while (!bench.releases.empty()) bench.step();
    bench.replenish();
    bench.max_gap = round % 2 ? 0 : 2;
    for (int i = 0; i < 24; i++) {
      Header h = fragment(pool[pick(0, static_cast<unsigned>(pool.size() - 1))]);
      h.payload_bytes = 64;
      bench.send(h);
    }
    int guard = 0;
    while ((!bench.to_send.empty() || !bench.in_flight.empty()) && guard++ < 2000) {
      bench.enable = chance(50);
      bench.step();
    }
    bench.enable = true;
    bench.drain();
  }
  printf("lookup: %lu headers decided while ENABLE changed every cycle\n",
         bench.verdicts - before);
  bench.settle(true);
}

// Keys of one set and signature, or of one fold, count of them, with a set
// that avoid does not hold
std::vector<Key> signature_crowd(bool ipv6, size_t count, const std::vector<unsigned>& avoid,
                                 bool whole_fold = false) {
  std::vector<Key> keys;
  Key base;
  do {
    base = random_key(ipv6);
  } while (std::find(avoid.begin(), avoid.end(), base.set()) != avoid.end());
  keys.push_back(base);
  while (keys.size() < count) {
    Key other = base;
    if (whole_fold) {
      other = fold_twin(base);
    } else if (ipv6) {
      other.word[0] = static_cast<uint32_t>(rng());
    } else {
      other.word[0] = (base.word[0] & 0xffff0000u) | (rng() & 0xffff);
      other.word[1] = static_cast<uint32_t>(rng());
    }
    if (other.set() == base.set() && other.signature() == base.signature() &&
        std::find(keys.begin(), keys.end(), other) == keys.end()) {
      keys.push_back(other);
    }
  }
  return keys;
}

// Keys of one fold, four of them live, in any order at one header every 4
// cycles: every header reads all four ways, and the queue never overflows
void signature_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 100000;
  bench.timeout = 4000;
  for (int version = 0; version < 2; version++) {
    std::vector<Key> keys = signature_crowd(version == 1, 4, {}, true);
    // Each key twice, well apart, so that all four are live
    bench.replenish();
    bench.max_gap = 8;
    bench.fixed_gap = true;
    for (int pass = 0; pass < 2; pass++) {
      for (const Key& key : keys) {
        Header h = fragment(key);
        h.payload_bytes = 64;
        bench.send(h);
      }
    }
    bench.drain();
    bench.fixed_gap = false;
    unsigned long overflow = bench.tally["drop overflow"];
    unsigned long before = bench.verdicts;
    for (int round = 0; round < 6; round++) {
      for (int id = 0; id < kContexts; id++) {
        for (int i = 0; i < bench.context[id].pending; i++) bench.releases.push_back(id);
      }
      while (!bench.releases.empty()) bench.step();
      bench.replenish();
      bench.max_gap = 3;
      bench.fixed_gap = true;
      for (int i = 0; i < 24; i++) {
        Header h = fragment(keys[round % 2 ? i % 4 : pick(0, 3)]);
        h.payload_bytes = 64;
        bench.send(h);
      }
      bench.drain();
      bench.fixed_gap = false;
    }
    printf("lookup: %lu headers of four %s keys of one fold, one every 4 cycles, %lu overflowed\n",
           bench.verdicts - before, version ? "IPv6" : "IPv4", bench.tally["drop overflow"] - overflow);
    if (bench.tally["drop overflow"] != overflow) bench.miss("overflow with keys of one fold");
    bench.settle(true);
  }
}

// Eight live keys in two full sets, each set of one fold, after one key has
// been freed and a new key of its fold has taken the way: every header is
// still decided at one header every 4 cycles
void hint_reuse_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 100000;
  bench.timeout = 4000;
  std::vector<Key> first = signature_crowd(false, 4, {}, true);
  std::vector<Key> second = signature_crowd(false, 5, {first[0].set()}, true);
  std::vector<Key> keys(first);
  keys.insert(keys.end(), second.begin(), second.begin() + 4);

  // Each key twice, well apart
  bench.replenish();
  bench.max_gap = 8;
  bench.fixed_gap = true;
  for (int pass = 0; pass < 2; pass++) {
    for (const Key& key : keys) {
      Header h = fragment(key);
      h.payload_bytes = 64;
      bench.send(h);
    }
  }
  bench.drain();

  // The last key of the second set completes, and a new key of its fold takes
  // its way
  int freed = -1;
  for (int id = 0; id < kContexts; id++) {
    Context& c = bench.context[id];
    for (int i = 0; i < c.pending; i++) bench.releases.push_back(id);
    if (c.live && c.key == keys[7]) freed = id;
  }
  while (!bench.releases.empty()) bench.step();
  bench.closes.push_back(freed);
  bench.frees.push_back(freed);
  while (!bench.closes.empty() || !bench.frees.empty()) bench.step();
  bench.run(10);
  keys[7] = second[4];
  bench.replenish();
  // The new key reads the three live ways of its fold, one a cycle
  bench.max_latency = 0;
  for (int pass = 0; pass < 2; pass++) {
    Header h = fragment(keys[7]);
    h.payload_bytes = 64;
    bench.send(h);
    bench.drain();
    if (pass == 0) {
      printf("lookup: a new key beside three live keys of its fold, verdict after %u cycles\n",
             bench.max_latency);
      if (bench.max_latency > 8) bench.miss("allocation after %u cycles", bench.max_latency);
    }
  }
  if (!bench.context[freed].live || !(bench.context[freed].key == keys[7])) {
    bench.miss("new key not in the freed way");
  }
  bench.fixed_gap = false;

  unsigned long overflow = bench.tally["drop overflow"];
  unsigned long before = bench.verdicts;
  for (int round = 0; round < 6; round++) {
    for (int id = 0; id < kContexts; id++) {
      for (int i = 0; i < bench.context[id].pending; i++) bench.releases.push_back(id);
    }
    while (!bench.releases.empty()) bench.step();
    bench.replenish();
    bench.max_gap = 3;
    bench.fixed_gap = true;
    for (int i = 0; i < 24; i++) {
      Header h = fragment(keys[round % 2 ? pick(0, 7) : i % 8]);
      h.payload_bytes = 64;
      bench.send(h);
    }
    bench.drain();
    bench.fixed_gap = false;
  }
  printf("lookup: %lu headers of eight keys of two folds after a way was reused, %lu overflowed\n",
         bench.verdicts - before, bench.tally["drop overflow"] - overflow);
  if (bench.tally["drop overflow"] != overflow) bench.miss("overflow after a way was reused");
  bench.settle(true);
}

// A key's dropped first fragment frees its context while banks A and B still
// hold the key. The next header of the key must allocate again (counted in
// contexts_live), whether the way is still free or has gone to another key
// of the set.
void freed_hint_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 100000;
  bench.timeout = 4000;
  bench.max_gap = 8;
  bench.fixed_gap = true;
  for (int round = 0; round < 8; round++) {
    bool ipv6 = round % 2;
    std::vector<Key> keys = signature_crowd(ipv6, 2, {}, true);
    bench.replenish();
    for (const Key& key : keys) {
      Header h = fragment(key);
      h.payload_bytes = 64;
      bench.send(h);
    }
    bench.drain();
    int freed = -1;
    for (int id = 0; id < kContexts; id++) {
      Context& c = bench.context[id];
      if (!c.live) continue;
      bool dropped = c.key == keys[1];
      if (dropped) freed = id;
      for (int i = 0; i < c.pending; i++) (dropped ? bench.dropped_releases : bench.releases).push_back(id);
    }
    while (!bench.releases.empty() || !bench.dropped_releases.empty()) bench.step();
    bench.run(10);
    if (freed < 0 || bench.context[freed].live) bench.miss("dropped key's context not freed");
    if (round >= 4) {
      // Another key of the set, of a different signature, takes the way
      Key other;
      do {
        other = random_key(!ipv6);
      } while (other.set() != keys[0].set() || other.signature() == keys[0].signature());
      Header h = fragment(other);
      h.payload_bytes = 64;
      bench.send(h);
    }
    Header unrelated = fragment(random_key(ipv6));
    unrelated.payload_bytes = 64;
    bench.send(unrelated);
    for (int i = 0; i < 2; i++) {
      Header h = fragment(keys[1]);
      h.payload_bytes = 64;
      bench.send(h);
    }
    bench.drain();
    bench.settle(true);
  }

  // Freed keys must not be found in a way that another key has since taken.
  // K0 and K1 of one fold are freed, K2 of their fold takes way 1 while way
  // 0 holds a key of another signature. Then K3 of the fold takes way 0, and
  // K2 is looked up again past K3's way.
  auto send_keys = [&bench](const std::vector<Key>& list) {
    for (const Key& key : list) {
      Header h = fragment(key);
      h.payload_bytes = 64;
      bench.send(h);
    }
    bench.drain();
  };
  auto release = [&bench](const std::vector<Key>& dropped) {
    for (int id = 0; id < kContexts; id++) {
      Context& c = bench.context[id];
      if (!c.live) continue;
      bool drop = std::find(dropped.begin(), dropped.end(), c.key) != dropped.end();
      for (int i = 0; i < c.pending; i++) (drop ? bench.dropped_releases : bench.releases).push_back(id);
    }
    while (!bench.releases.empty() || !bench.dropped_releases.empty()) bench.step();
    bench.run(10);
  };
  for (int round = 0; round < 4; round++) {
    std::vector<Key> keys = signature_crowd(round % 2, 4, {}, true);
    Key other;
    do {
      other = random_key(round % 2);
    } while (other.set() != keys[0].set() || other.signature() == keys[0].signature());
    bench.replenish();
    send_keys({keys[0], keys[1], keys[0], keys[1]});
    release({keys[0], keys[1]});
    send_keys({other, keys[2]});
    release({other});
    send_keys({keys[3], keys[2], keys[2]});
    bench.settle(true);
  }
  bench.fixed_gap = false;
  printf("lookup: 12 keys whose context a dropped fragment freed, looked up again\n");
}

// Four live keys of one fold in each of 16 sets, so that every header has
// four candidates. IPv4 headers keep up at one every 3 cycles and IPv6
// headers at one every 4, in turn or at random, while the engine takes every
// job at once. A new key beside four live keys of its fold passes.
void fold_case(Bench& bench) {
  for (int version = 0; version < 2; version++) {
    bool ipv6 = version == 1;
    bench.reset();
    bench.tick_cycles = 100000;
    bench.timeout = 4000;
    std::vector<unsigned> sets;
    std::vector<Key> keys;
    for (int crowd = 0; crowd < 16; crowd++) {
      std::vector<Key> more = signature_crowd(ipv6, 4, sets, true);
      sets.push_back(more[0].set());
      keys.insert(keys.end(), more.begin(), more.end());
    }
    bench.replenish();
    bench.max_gap = 8;
    bench.fixed_gap = true;
    bench.auto_release = true;
    bench.send_all(keys);
    bench.max_latency = 0;
    Header stranger = fragment(fold_twin(keys[5]));
    stranger.payload_bytes = 64;
    bench.send(stranger);
    bench.drain();
    printf("lookup: a new key beside four live keys of its fold, verdict after %u cycles\n",
           bench.max_latency);
    if (bench.max_latency > 9) bench.miss("pass after %u cycles", bench.max_latency);
    unsigned long overflow = bench.tally["drop overflow"];
    unsigned long before = bench.verdicts;
    bench.max_gap = ipv6 ? 3 : 2;
    for (int round = 0; round < 4; round++) {
      bench.replenish();
      for (int i = 0; i < 192; i++) {
        Header h = fragment(keys[round % 2 ? pick(0, 63) : i % 64]);
        h.payload_bytes = 64;
        bench.send(h);
      }
      bench.drain();
    }
    printf("lookup: %lu headers of 64 %s keys, four of one fold in each of 16 sets, one every %d cycles, "
           "%lu overflowed\n", bench.verdicts - before, ipv6 ? "IPv6" : "IPv4", bench.max_gap + 1,
           bench.tally["drop overflow"] - overflow);
    if (bench.tally["drop overflow"] != overflow) bench.miss("overflow with four keys of one fold a set");

    // The lowest way of each set is freed, so an IPv4 header reads a pair of
    // ways and then one alone, and the writer's room comes and goes, so that
    // decisions are taken again while the headers behind are read
    for (int crowd = 0; crowd < 16; crowd++) {
      for (int id = 0; id < kContexts; id++) {
        Context& c = bench.context[id];
        if (c.live && c.key == keys[4 * crowd] && id % 4 == 0) {
          bench.closes.push_back(id);
          bench.frees.push_back(id);
        }
      }
    }
    while (!bench.closes.empty() || !bench.frees.empty()) bench.step();
    bench.run(10);
    bench.replenish();
    for (int i = 0; i < 192; i++) {
      Header h = fragment(keys[4 * (i % 16) + 1 + pick(0, 2)]);
      h.payload_bytes = 64;
      bench.send(h);
    }
    bench.max_gap = 1;
    int guard = 0;
    while ((!bench.to_send.empty() || !bench.in_flight.empty()) && guard++ < 4000) {
      bench.writer_room = !chance(30);
      bench.step();
    }
    bench.writer_room = true;
    bench.drain();
    bench.fixed_gap = false;
    bench.auto_release = false;
    bench.settle(true);
  }
}

// Four live keys of one fold in each of 16 sets, eight sets IPv4 and eight
// IPv6, with fragments of 100 and 104 bytes back to back at 200 Gb/s in a
// random mix. Each header comes 3 cycles after the beat that decides it, the
// first of an IPv4 packet and the fourth of an IPv6 one, so an IPv4 header
// can follow an IPv6 one by a cycle. No header is lost.
void mixed_fold_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 100000;
  bench.timeout = 4000;
  std::vector<unsigned> sets;
  std::vector<Key> keys;
  for (int crowd = 0; crowd < 16; crowd++) {
    std::vector<Key> more = signature_crowd(crowd % 2, 4, sets, true);
    sets.push_back(more[0].set());
    keys.insert(keys.end(), more.begin(), more.end());
  }
  bench.replenish();
  bench.max_gap = 8;
  bench.fixed_gap = true;
  bench.auto_release = true;
  bench.send_all(keys);
  unsigned long overflow = bench.tally["drop overflow"];
  unsigned long before = bench.verdicts;
  for (int round = 0; round < 4; round++) {
    bench.replenish();
    uint64_t bytes = 0;
    int64_t previous = -1;
    for (int i = 0; i < 240; i++) {
      Header h = fragment(keys[pick(0, 63)]);
      h.payload_bytes = 64;
      unsigned length = h.key.ipv6 ? 104 : 100;
      int64_t start = static_cast<int64_t>((bytes + 24) / 25);
      bytes += length;
      int64_t at = start + (h.key.ipv6 ? 3 : 0);
      h.gap_before = previous < 0 ? 0 : static_cast<int>(std::max<int64_t>(0, at - previous - 1));
      previous = std::max(at, previous + 1);
      bench.send(h);
    }
    bench.drain();
  }
  bench.fixed_gap = false;
  bench.auto_release = false;
  printf("lookup: %lu headers of 64 IPv4 and IPv6 keys, four of one fold in each of 16 sets, at 200 Gb/s, "
         "%lu overflowed\n", bench.verdicts - before, bench.tally["drop overflow"] - overflow);
  if (bench.tally["drop overflow"] != overflow) bench.miss("overflow with mixed keys of one fold a set");
  bench.settle(true);
}

// A way freed while the header behind the next one has it as a candidate, and
// taken by that next header: at every offset of the free, the header behind
// never joins the context that the next header allocated. The model can't
// time the free, so these verdicts are only recorded.
void reuse_race_case(Bench& bench) {
  unsigned long shared = 0;
  unsigned long allocated = 0;
  for (int offset = 0; offset < 48; offset++) {
    bool ipv6 = offset % 2;
    bench.reset();
    bench.tick_cycles = 100000;
    bench.timeout = 4000;
    std::vector<Key> keys = signature_crowd(ipv6, 5, {}, true);
    bench.replenish();
    bench.max_gap = 8;
    bench.fixed_gap = true;
    bench.send_all({keys[0], keys[1], keys[2], keys[3]});
    int old_context = -1;
    for (int id = 0; id < kContexts; id++) {
      Context& c = bench.context[id];
      for (int i = 0; i < c.pending; i++) bench.releases.push_back(id);
      if (c.live && c.key == keys[3]) old_context = id;
    }
    while (!bench.releases.empty()) bench.step();
    bench.run(10);
    bench.closes.push_back(old_context);
    bench.step();
    bench.observe = true;
    bench.observed.clear();
    bench.max_gap = 0;
    bench.fixed_gap = false;
    std::vector<Key> order = {keys[4], keys[3], keys[4], keys[3]};
    for (const Key& key : order) {
      Header h = fragment(key);
      h.payload_bytes = 64;
      bench.send(h);
    }
    bench.run(offset / 2);
    bench.frees.push_back(old_context);
    int guard = 0;
    while ((!bench.to_send.empty() || !bench.in_flight.empty()) && guard++ < 200) bench.step();
    bench.run(8);
    bench.observe = false;
    std::vector<int> inserted;
    for (auto& [kind, context] : bench.observed) {
      if (kind == INSERT) inserted.push_back(context);
    }
    if (bench.observed.size() != order.size()) bench.miss("%zu verdicts for 4 headers", bench.observed.size());
    // The new key and the freed key, each in at most one context, never the same
    for (size_t i = 0; i < bench.observed.size() && i < order.size(); i++) {
      for (size_t j = 0; j < bench.observed.size() && j < order.size(); j++) {
        auto [kind_i, context_i] = bench.observed[i];
        auto [kind_j, context_j] = bench.observed[j];
        if (kind_i != INSERT || kind_j != INSERT) continue;
        bool same_key = order[i] == order[j];
        if (same_key && context_i != context_j) bench.miss("one key in contexts %d and %d", context_i, context_j);
        if (!same_key && context_i == context_j) {
          bench.miss("two keys in context %d at offset %d", context_i, offset);
          shared++;
        }
      }
    }
    if (!bench.observed.empty() && bench.observed[0].first == INSERT) allocated++;
    // The freed way is the only one, so one new context at most
    int live = 0;
    for (int id = 0; id < kContexts; id++) live += id != old_context && bench.context[id].live;
    bench.run(4);
    unsigned expected = static_cast<unsigned>(live) + (inserted.empty() ? 0 : 1);
    if (bench.dut.contexts_live != expected) {
      bench.miss("contexts_live %u, %u expected at offset %d", bench.dut.contexts_live, expected, offset);
    }
  }
  printf("lookup: a way freed and taken by the header ahead, at 48 offsets: the new key allocated at %lu, "
         "%lu shared contexts\n", allocated, shared);
  bench.reset();
}

// Insert verdicts for idle contexts around the scanner's check of each, with
// a timeout of 0: a context whose verdict comes in or before the cycle that
// its expiry is sent must not expire
void scan_race_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 7;
  bench.timeout = 4000;
  bench.max_gap = 4;
  std::vector<Key> pool = make_pool(0, 0, 0, 30);
  bench.send_all(pool);
  std::vector<std::pair<int, Key>> idle;
  for (int id = 0; id < kContexts; id++) {
    Context& c = bench.context[id];
    for (int i = 0; i < c.pending; i++) bench.releases.push_back(id);
    if (c.live) idle.push_back({id, c.key});
  }
  while (!bench.releases.empty()) bench.step();
  bench.run(10);
  bench.observe = true;
  bench.inserted_at.clear();
  bench.expired_at.clear();
  bench.timeout = 0;
  bench.max_gap = 0;
  // Each target is visited once in one round of the scanner, so targets are
  // two contexts apart or more, and the contexts between them simply expire
  int previous = -2;
  size_t sent = 0;
  for (size_t i = 0; i < idle.size(); i++) {
    unsigned target = static_cast<unsigned>(idle[i].first);
    if (static_cast<int>(target) - previous < 2) continue;
    previous = static_cast<int>(target);
    int guard = 0;
    while (bench.dut.scan_position != target && guard++ < 40000) bench.step();
    bench.run(48 + static_cast<int>(sent % 24));
    Header h = fragment(idle[i].second);
    h.payload_bytes = 64;
    bench.send(h);
    sent++;
  }
  bench.run(200);
  bench.observe = false;
  unsigned long late = 0;
  unsigned long before = 0;
  for (auto& [id, when] : bench.expired_at) {
    auto insert = bench.inserted_at.find(id);
    if (insert == bench.inserted_at.end()) continue;
    if (insert->second <= when) {
      bench.miss("context %d expired in cycle %lu after its insert verdict in cycle %lu", id,
                 static_cast<unsigned long>(when), static_cast<unsigned long>(insert->second));
      late++;
    } else {
      before++;
    }
  }
  printf("lookup: %zu insert verdicts around the scanner's checks, %lu expiries ahead of them, %lu behind\n",
         sent, before, late);
  bench.timeout = 4000;
  bench.reset();
}

// Few cells and one header every 3 cycles: each verdict must see the cells
// that the one before reserved, which the free list shows a cycle after the
// reserve
void scarce_cells_case(Bench& bench) {
  bench.reset();
  bench.tick_cycles = 100000;
  bench.timeout = 4000;
  std::vector<Key> pool = make_pool(0, 0, 0, 24);
  unsigned long before = bench.tally["drop 2"];
  for (int round = 0; round < 6; round++) {
    bench.replenish();
    bench.fresh = pick(4, 12);
    bench.list0 = pick(0, 8);
    bench.list1 = pick(0, 8);
    bench.max_gap = 2;
    bench.fixed_gap = true;
    for (int i = 0; i < 12; i++) {
      Header h = fragment(pool[pick(0, 23)]);
      h.payload_bytes = static_cast<unsigned>(pick(40, 180));
      bench.send(h);
    }
    bench.drain();
    bench.fixed_gap = false;
    bench.settle(false);
  }
  printf("lookup: headers every 3 cycles with few cells, %lu dropped for cells\n",
         bench.tally["drop 2"] - before);
  if (bench.tally["drop 2"] == before) bench.miss("no header short of cells");
}

// With more insert jobs outstanding than the lookup can track, the next
// insert waits for a release and is then decided as usual
void job_limit_case(Bench& bench) {
  bench.reset();
  bench.queue_limit = 2 * kJobs;
  bench.max_gap = 2;
  bench.fixed_gap = true;
  std::vector<Key> pool = make_pool(0, 0, 0, 8);
  unsigned long before = bench.verdicts;
  for (int i = 0; i < kJobs + 2; i++) {
    Header h = fragment(pool[i % pool.size()]);
    h.payload_bytes = 64;
    bench.send(h);
  }
  bench.run(3 * (kJobs + 2) + 100);
  unsigned long held = bench.verdicts - before;
  size_t waiting = bench.in_flight.size();
  int released = -1;
  for (int id = 0; id < kContexts && released < 0; id++) {
    if (bench.context[id].pending > 0) released = id;
  }
  if (released >= 0) bench.releases.push_back(released);
  bench.run(40);
  unsigned long after_one = bench.verdicts - before;
  printf("lookup: %d inserts sent with no release, %lu decided, %zu waiting, %lu after one release\n",
         kJobs + 2, held, waiting, after_one);
  if (held != static_cast<unsigned long>(kJobs) || waiting != 2) {
    bench.miss("%lu inserts decided and %zu waiting, %d and 2 expected", held, waiting, kJobs);
  }
  if (after_one != static_cast<unsigned long>(kJobs) + 1) {
    bench.miss("%lu inserts decided after one release, %d expected", after_one, kJobs + 1);
  }
  bench.fixed_gap = false;
  for (int id = 0; id < kContexts; id++) {
    for (int i = 0; i < bench.context[id].pending; i++) bench.releases.push_back(id);
  }
  bench.drain();
  bench.settle(true);
  bench.queue_limit = kQueue;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int episodes = 6;
  bool corrupt = false;
  for (int i = 1; i < argc; i++) {
    if (!strncmp(argv[i], "--episodes=", 11)) episodes = atoi(argv[i] + 11);
    if (!strncmp(argv[i], "--seed=", 7)) rng.seed(strtoull(argv[i] + 7, nullptr, 10));
    if (!strcmp(argv[i], "--corrupt")) corrupt = true;
  }
  Bench bench;
  if (corrupt) {
    // A model that forgets every refused key must be caught
    bench.forget_refused = true;
    refusal_case(bench);
  } else {
    throughput_case(bench);
    overflow_case(bench);
    held_writer_case(bench);
    timeout_case(bench);
    drop_timeout_case(bench);
    refusal_case(bench);
    shared_low_word_case(bench);
    job_limit_case(bench);
    enable_case(bench);
    signature_case(bench);
    hint_reuse_case(bench);
    freed_hint_case(bench);
    fold_case(bench);
    mixed_fold_case(bench);
    reuse_race_case(bench);
    scan_race_case(bench);
    scarce_cells_case(bench);
    for (int e = 0; e < episodes; e++) random_episode(bench, 150);
  }

  printf("lookup: %lu verdicts, %lu engine reads and %lu writes on bank C\n", bench.verdicts,
         bench.engine_reads, bench.engine_writes);
  for (auto& [name, count] : bench.tally) printf("lookup:   %-20s %lu\n", name.c_str(), count);
  printf("lookup: %lu passed, %lu failed\n", bench.verdicts - std::min(bench.verdicts, bench.failures),
         bench.failures);
  return bench.failures ? 1 : 0;
}
