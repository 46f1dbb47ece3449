// Insert engine unit testbench: models of the lookup's bank C port, the
// descriptor pool, the link memory and the gather around the engine, and a
// reference model of reassembly by 8-byte units with first arrival kept.
#include "Vfru_insert_engine.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int CELLS = 1536;
constexpr int CELL_NONE = 2047;
constexpr int DESCRIPTORS = 512;
constexpr int DESC_RESERVE = 4;
constexpr int CONTEXTS = 256;

// Counter indices of the register map
enum {
  COUNT_INSERTED = 1,
  COUNT_DROP_LATE = 10,
  COUNT_DROP_LIMIT = 13,
  COUNT_DUPLICATES = 14,
  COUNT_TRIMMED = 15,
  COUNT_DISCARD_OVERLAP = 16,
  COUNT_DISCARD_INVALID = 17,
  COUNT_TIMEOUTS = 18,
  COUNTERS = 20
};

const char* counter_name(int index) {
  switch (index) {
    case COUNT_INSERTED: return "INSERTED";
    case COUNT_DROP_LATE: return "DROP_LATE";
    case COUNT_DROP_LIMIT: return "DROP_LIMIT";
    case COUNT_DUPLICATES: return "DUPLICATES";
    case COUNT_TRIMMED: return "TRIMMED";
    case COUNT_DISCARD_OVERLAP: return "DISCARD_OVERLAP";
    case COUNT_DISCARD_INVALID: return "DISCARD_INVALID";
    case COUNT_TIMEOUTS: return "TIMEOUTS";
    default: return "other";
  }
}

// Bit fields of wide ports
template <typename T>
void put(T& word, int lsb, int width, uint64_t value) {
  for (int bit = 0; bit < width; bit++) {
    int position = lsb + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1) {
      word[position / 32] |= mask;
    } else {
      word[position / 32] &= ~mask;
    }
  }
}

template <typename T>
uint64_t get(const T& word, int lsb, int width) {
  uint64_t value = 0;
  for (int bit = 0; bit < width; bit++) {
    int position = lsb + bit;
    if ((word[position / 32] >> (position % 32)) & 1) {
      value |= uint64_t(1) << bit;
    }
  }
  return value;
}

struct Node {
  bool next_valid;
  int next;
  int start8;
  int end8;
  int first_cell;
  int last_cell;
  int header_units;
  int level;
};

Node unpack_node(uint64_t raw) {
  Node node;
  node.level = raw & 3;
  node.header_units = (raw >> 2) & 15;
  node.last_cell = (raw >> 6) & 2047;
  node.first_cell = (raw >> 17) & 2047;
  node.end8 = (raw >> 28) & 8191;
  node.start8 = (raw >> 41) & 8191;
  node.next = (raw >> 54) & 511;
  node.next_valid = (raw >> 63) & 1;
  return node;
}

enum JobKind { KIND_INSERT = 0, KIND_PASS = 1, KIND_DROP = 2 };

struct Job {
  int id;
  int kind;
  int datagram;
  int context;
  int descriptor;
  bool ipv6;
  int start8;
  int end_bytes;
  bool more;
  int header_units;
  int stored_bytes;
  int user;
  std::vector<int> cells;
};

struct Fragment {
  int start8;
  int end_bytes;
  bool more;
  int kind;
  int user;
};

struct Datagram {
  int id;
  bool ipv6;
  int context = -1;
  std::deque<Fragment> fragments;
  bool expire_at_end = false;
  bool late_extra = false;
  // Reference state
  std::map<int, int> source;  // 8-byte unit -> job id
  int total = -1;
  int bytes = 0;
  int inserted = 0;
  bool discard = false;
  bool complete = false;
  bool closed_seen = false;
  bool expired = false;
  int header_units = -1;
  int pending = 0;
  bool gathered = false;
  int expected_gather = -1;  // 0 complete, 1 discard
  bool done = false;
};

// Entry of a descriptor's node on level 1, 2 or 3: its low 8, 7 or 6 bits
int level_entry(int descriptor, int level) { return descriptor & ((DESCRIPTORS >> level) - 1); }

int header_bytes(bool ipv6, int units) { return ipv6 ? (units + 1) * 8 : units * 4; }

int header_extra(bool ipv6, int units) { return ipv6 ? (units >= 4 ? (units + 1) * 8 - 40 : 0) : units * 4; }

class Bench {
 public:
  Bench(uint32_t seed, int fragment_limit) : random_(seed), fragment_limit_(fragment_limit) {
    top_ = new Vfru_insert_engine;
    for (int cell = 0; cell < CELLS; cell++) free_cells_.push_back(cell);
    std::shuffle(free_cells_.begin(), free_cells_.end(), random_);
    for (int descriptor = 0; descriptor < DESCRIPTORS; descriptor++) descriptor_free_[descriptor] = true;
    for (int context = 0; context < CONTEXTS; context++) context_live_[context] = false;
    link_.assign(2048, CELL_NONE);
    cell_job_.assign(2048, -1);
    cell_index_.assign(2048, -1);
  }

  ~Bench() {
    top_->final();
    delete top_;
  }

  bool chance(double probability) { return std::uniform_real_distribution<double>(0, 1)(random_) < probability; }
  int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }

  void fail(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    va_list arguments;
    va_start(arguments, format);
    std::fprintf(stderr, "FAIL cycle %lu: ", (unsigned long)cycle_);
    std::vfprintf(stderr, format, arguments);
    std::fprintf(stderr, "\n");
    va_end(arguments);
    errors_++;
    if (errors_ > 10) std::exit(1);
  }

  // Stimulus knobs
  double grant_rate = 0.8;
  double release_rate = 0.8;
  double gather_rate = 0.9;
  double walk_rate = 0.7;
  int late_extra_jobs = 1;
  int level_limit = 3;
  int descriptor_bank = -1;

  std::vector<Datagram> datagrams;
  std::deque<int> send_order;  // datagram ids, one entry per fragment

  // Build one datagram of fragments covering [0, total)
  void add_datagram(bool ipv6, int total, int pieces, bool shuffle, int overlaps, bool drop_last) {
    Datagram datagram;
    datagram.id = datagrams.size();
    datagram.ipv6 = ipv6;
    int units = (total + 7) / 8;
    std::vector<int> cuts;
    std::set<int> chosen;
    while ((int)chosen.size() < pieces - 1 && (int)chosen.size() < units - 1) chosen.insert(pick(1, units - 1));
    cuts.push_back(0);
    for (int cut : chosen) cuts.push_back(cut);
    cuts.push_back(units);
    std::vector<Fragment> list;
    for (size_t index = 0; index + 1 < cuts.size(); index++) {
      Fragment fragment;
      fragment.start8 = cuts[index];
      bool last = index + 2 == cuts.size();
      fragment.end_bytes = last ? total : cuts[index + 1] * 8;
      fragment.more = !last;
      fragment.kind = KIND_INSERT;
      fragment.user = 0;
      list.push_back(fragment);
    }
    for (int extra = 0; extra < overlaps; extra++) {
      Fragment fragment;
      int start = pick(0, units - 1);
      int end = pick(start + 1, units);
      fragment.start8 = start;
      fragment.more = end != units;
      fragment.end_bytes = end == units ? total : end * 8;
      if (end == units && start == 0) {
        fragment.more = false;
      }
      fragment.kind = KIND_INSERT;
      fragment.user = 0;
      list.insert(list.begin() + pick(0, list.size()), fragment);
    }
    if (drop_last) {
      list.erase(list.begin() + pick(0, list.size() - 1));
      datagram.expire_at_end = true;
    }
    if (shuffle) std::shuffle(list.begin(), list.end(), random_);
    for (auto& fragment : list) datagram.fragments.push_back(fragment);
    datagrams.push_back(datagram);
  }

  void add_raw(bool ipv6, const std::vector<Fragment>& list, bool expire_at_end) {
    Datagram datagram;
    datagram.id = datagrams.size();
    datagram.ipv6 = ipv6;
    for (auto& fragment : list) datagram.fragments.push_back(fragment);
    datagram.expire_at_end = expire_at_end;
    datagrams.push_back(datagram);
  }

  // Interleave the datagrams' fragments, in_flight datagrams at a time
  void schedule(int in_flight, bool round_robin) {
    std::vector<int> remaining;
    for (auto& datagram : datagrams) remaining.push_back(datagram.fragments.size());
    std::vector<int> active;
    size_t next = 0;
    while (true) {
      while ((int)active.size() < in_flight && next < datagrams.size()) active.push_back(next++);
      if (active.empty()) break;
      size_t slot = round_robin ? rotate_++ % active.size() : pick(0, active.size() - 1);
      int id = active[slot];
      send_order.push_back(id);
      if (--remaining[id] == 0) active.erase(active.begin() + slot);
    }
  }

  void set_settings() {
    uint64_t settings = 0;
    settings |= uint64_t(1) << 43;
    settings |= uint64_t(1000) << 31;
    settings |= uint64_t(fragment_limit_ & 127);
    top_->settings = settings;
  }

  void reset() {
    top_->reset_n = 0;
    top_->scan_en = 0;
    set_settings();
    for (int cycle = 0; cycle < 5; cycle++) step_clock();
    top_->reset_n = 1;
  }

  void step_clock() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
  }

  // Reference model: what the engine must do with this job
  void reference_insert(Datagram& datagram, const Job& job) {
    int counts_before[COUNTERS];
    (void)counts_before;
    if (datagram.complete || datagram.expired) {
      expected_[COUNT_DROP_LATE]++;
      return;
    }
    bool invalid = false;
    bool overlap = false;
    if (datagram.inserted >= fragment_limit_) {
      expected_[COUNT_DROP_LIMIT]++;
      invalid = true;
    } else {
      int end8 = (job.end_bytes + 7) / 8;
      if (datagram.total >= 0) {
        if (job.end_bytes > datagram.total || (!job.more && job.end_bytes != datagram.total)) invalid = true;
      }
      bool first_offset0 = job.start8 == 0 && datagram.source.count(0) == 0;
      if (!job.more && datagram.total < 0) {
        datagram.total = job.end_bytes;
        int max_end = datagram.source.empty() ? 0 : (datagram.source.rbegin()->first + 1) * 8;
        if (max_end > job.end_bytes) invalid = true;
        if (datagram.header_units >= 0 && header_extra(datagram.ipv6, datagram.header_units) + datagram.total > 65535)
          invalid = true;
      }
      if (first_offset0) {
        datagram.header_units = job.header_units;
        if (datagram.total >= 0 && header_extra(datagram.ipv6, job.header_units) + datagram.total > 65535)
          invalid = true;
      }
      int kept = 0;
      int fresh = 0;
      for (int unit = job.start8; unit < end8; unit++) {
        if (datagram.source.count(unit)) {
          overlap = true;
        } else {
          fresh++;
          datagram.source[unit] = job.id;
          kept += std::min((unit + 1) * 8, job.end_bytes) - unit * 8;
        }
      }
      if (fresh == 0) {
        expected_[COUNT_DUPLICATES]++;
      } else {
        expected_[COUNT_INSERTED]++;
        datagram.inserted++;
        if (overlap && !datagram.ipv6) expected_[COUNT_TRIMMED]++;
      }
      datagram.bytes += kept;
    }
    bool overlap6 = datagram.ipv6 && overlap;
    if (!datagram.discard && (invalid || overlap6)) {
      expected_[overlap6 ? COUNT_DISCARD_OVERLAP : COUNT_DISCARD_INVALID]++;
      datagram.discard = true;
    }
    if (datagram.total >= 0 && datagram.bytes == datagram.total) {
      datagram.complete = true;
      datagram.expected_gather = datagram.discard ? 1 : 0;
    }
  }

  // Cells and descriptors of a new job
  bool make_job(Datagram& datagram, const Fragment& fragment, Job& job) {
    job.id = jobs_.size();
    job.kind = fragment.kind;
    job.datagram = datagram.id;
    job.ipv6 = datagram.ipv6;
    job.start8 = fragment.start8;
    job.end_bytes = fragment.end_bytes;
    job.more = fragment.more;
    job.user = fragment.user;
    job.header_units = 0;
    int payload = fragment.end_bytes - fragment.start8 * 8;
    int stored = payload;
    if (fragment.start8 == 0) {
      job.header_units = datagram.ipv6 ? 4 : 5 + pick(0, 10) * (chance(0.2) ? 1 : 0);
      stored += header_bytes(datagram.ipv6, job.header_units);
    }
    job.stored_bytes = stored;
    int cells = (stored + 63) / 64;
    if ((int)free_cells_.size() < cells + 8) return false;
    int descriptor = -1;
    if (job.kind != KIND_PASS && job.user == 0) {
      int free_count = 0;
      for (int index = 0; index < DESCRIPTORS; index++) free_count += descriptor_free_[index];
      if (free_count <= DESC_RESERVE) return false;
      for (int index = 0; index < DESCRIPTORS; index++) {
        int candidate = (descriptor_cursor_ + index) % DESCRIPTORS;
        if (descriptor_bank >= 0 && candidate % 2 != descriptor_bank) continue;
        bool offered = top_->spare_valid && top_->spare_descriptor == candidate;
        if (descriptor_free_[candidate] && !offered) {
          descriptor = candidate;
          break;
        }
      }
      if (descriptor < 0) return false;
      descriptor_cursor_ = (descriptor + pick(1, 37)) % DESCRIPTORS;
      descriptor_free_[descriptor] = false;
      descriptor_owner_[descriptor] = job.id;
    }
    job.descriptor = descriptor < 0 ? 0 : descriptor;
    for (int index = 0; index < cells; index++) {
      int cell = free_cells_.front();
      free_cells_.pop_front();
      job.cells.push_back(cell);
      cell_job_[cell] = job.id;
      cell_index_[cell] = index;
      if (index > 0) link_[job.cells[index - 1]] = cell;
    }
    if (cells > 0) link_[job.cells.back()] = pick(0, 2046);
    return true;
  }

  void drive_job(const Job& job) {
    auto& word = top_->job;
    for (int index = 0; index < 4; index++) word[index] = 0;
    put(word, 96, 2, job.kind);
    put(word, 88, 8, job.context);
    put(word, 79, 9, job.descriptor);
    put(word, 78, 1, job.ipv6);
    put(word, 65, 13, job.start8);
    put(word, 49, 16, job.end_bytes);
    put(word, 48, 1, job.more);
    put(word, 37, 11, job.cells.empty() ? CELL_NONE : job.cells.front());
    put(word, 26, 11, job.cells.empty() ? CELL_NONE : job.cells.back());
    put(word, 22, 4, job.header_units);
    put(word, 6, 16, job.stored_bytes);
    put(word, 4, 2, job.user);
  }

  void allocate_context(Datagram& datagram) {
    for (int index = 0; index < CONTEXTS; index++) {
      int context = (context_cursor_ + index) % CONTEXTS;
      if (!context_live_[context]) {
        context_live_[context] = true;
        context_datagram_[context] = datagram.id;
        datagram.context = context;
        context_cursor_ = context + 1;
        uint32_t* word = bank_c_[context];
        word[0] = random_();
        word[1] = 0;
        word[2] = 0;
        word[3] = (pick(0, 4095) << (105 - 96));
        return;
      }
    }
  }

  // Free one run by following its links
  void free_run(int first, int last, const char* who) {
    int cell = first;
    for (int steps = 0; steps < 400; steps++) {
      if (cell < 0 || cell >= CELLS) {
        fail("%s released a run through cell %d", who, cell);
        return;
      }
      if (cell_job_[cell] < 0) {
        fail("%s released cell %d twice", who, cell);
        return;
      }
      cell_job_[cell] = -1;
      free_cells_.push_back(cell);
      if (cell == last) return;
      cell = link_[cell];
    }
    fail("%s released a run that never reached cell %d", who, last);
  }

  void free_descriptor(int descriptor, int level, const char* who) {
    if (descriptor_free_[descriptor]) {
      fail("%s freed descriptor %d twice", who, descriptor);
      return;
    }
    descriptor_free_[descriptor] = true;
    for (int upper = 1; upper <= level; upper++) {
      int entry = level_entry(descriptor, upper);
      if (!level_taken_[upper].count(entry)) fail("%s freed unclaimed level %d entry %d", who, upper, entry);
      level_taken_[upper].erase(entry);
    }
  }

  // Gather: walk level 0, check the datagram and free it
  void gather_check(const Datagram& datagram, const std::vector<Node>& nodes, const std::vector<int>& order) {
    int total = datagram.total;
    int position = 0;
    int last_start = -1;
    for (size_t index = 0; index < nodes.size(); index++) {
      const Node& node = nodes[index];
      if (node.start8 < last_start) fail("datagram %d: level 0 not sorted at node %d", datagram.id, order[index]);
      last_start = node.start8;
      int from = std::max(position, node.start8 * 8);
      int to = std::min(node.end8 * 8, total);
      if (from > position) fail("datagram %d: gap at byte %d", datagram.id, position);
      int lead = node.start8 == 0 ? header_bytes(datagram.ipv6, node.header_units) : node.header_units * 4;
      if (node.start8 == 0 && index == 0) {
        int source = datagram.source.at(0);
        if (node.first_cell != jobs_[source].cells.front())
          fail("datagram %d: offset-0 node is not the first-arriving header", datagram.id);
      }
      for (int byte = from; byte < to; byte += (byte % 8 == 0 ? 8 : 8 - byte % 8)) {
        int run = byte - node.start8 * 8 + lead;
        int cell = node.first_cell;
        for (int steps = 0; steps < run / 64; steps++) cell = link_[cell];
        int owner = cell >= 0 && cell < CELLS ? cell_job_[cell] : -1;
        if (owner < 0) {
          fail("datagram %d: byte %d reads a free cell %d", datagram.id, byte, cell);
          return;
        }
        const Job& job = jobs_[owner];
        int job_offset = cell_index_[cell] * 64 + run % 64;
        int job_lead = job.start8 == 0 ? header_bytes(job.ipv6, job.header_units) : 0;
        int got = job.start8 * 8 + job_offset - job_lead;
        int expected_source = datagram.source.count(byte / 8) ? datagram.source.at(byte / 8) : -1;
        if (got != byte || owner != expected_source) {
          fail("datagram %d: byte %d came from job %d offset %d, expected job %d", datagram.id, byte, owner, got,
               expected_source);
          return;
        }
      }
      position = std::max(position, to);
    }
    if (position != total) fail("datagram %d: emitted %d of %d bytes", datagram.id, position, total);
  }

  // One cycle of every model around the engine
  void cycle() {
    // Inputs decided ahead of the cycle
    top_->context_grant = chance(grant_rate);
    top_->release_ready = chance(release_rate);
    top_->gather_ready = !gather_active_ && chance(gather_rate);
    top_->split_walk_ready = chance(walk_rate);

    // Bank C read data
    top_->context_read_valid = 0;
    if (!bank_reads_.empty() && bank_reads_.front().first == cycle_) {
      int context = bank_reads_.front().second;
      bank_reads_.pop_front();
      top_->context_read_valid = 1;
      for (int index = 0; index < 4; index++) top_->context_read_data[index] = bank_c_[context][index];
    }

    // Split walk results
    top_->split_walk_result_valid = 0;
    if (!walk_results_.empty() && walk_results_.front().first <= cycle_) {
      top_->split_walk_result_valid = 1;
      top_->split_walk_result_next = walk_results_.front().second;
      walk_results_.pop_front();
    }

    // Spare descriptor: lowest free one
    top_->spare_valid = 0;
    for (int index = 0; index < DESCRIPTORS; index++) {
      if (descriptor_free_[index]) {
        top_->spare_valid = 1;
        top_->spare_descriptor = index;
        break;
      }
    }

    // New jobs, on credit
    top_->queue_reserve = 0;
    top_->job_valid = 0;
    if (!reserved_.empty() && reserve_delay_-- <= 0) {
      drive_job(jobs_[reserved_.front()]);
      top_->job_valid = 1;
      reserved_.pop_front();
    }

    // Expiry requests
    top_->expire_valid = 0;
    if (!expire_queue_.empty()) {
      top_->expire_valid = 1;
      top_->expire_context = datagrams[expire_queue_.front()].context;
    }

    // Gather walk request
    top_->level0_read_valid = gather_read_pending_;
    top_->level0_read_descriptor = gather_read_descriptor_;

    top_->eval();

    // Level claim answers at once
    if (top_->claim_valid) {
      int descriptor = top_->claim_descriptor;
      int level = 0;
      while (level < top_->claim_level && level < level_limit && !level_taken_[level + 1].count(level_entry(descriptor, level + 1))) level++;
      top_->claim_granted_level = level;
      top_->eval();
    }

    // Credits: reserve one when there is room and something to send
    bool want = !send_order.empty() && (int)reserved_.size() < 2;
    if (want && top_->queue_space && chance(issue_rate)) {
      int id = send_order.front();
      Datagram& datagram = datagrams[id];
      bool stop = datagram.closed_seen || (datagram.complete && (late_sent_[id] >= late_extra_jobs));
      if (stop) {
        send_order.pop_front();
        datagram.fragments.pop_front();
        skipped_++;
      } else {
        if (datagram.context < 0) allocate_context(datagram);
        if (datagram.context >= 0) {
          Job job;
          if (make_job(datagram, datagram.fragments.front(), job)) {
            job.context = datagram.context;
            if (datagram.complete) late_sent_[id]++;
            if (job.kind == KIND_INSERT) {
              reference_insert(datagram, job);
              datagram.pending++;
            } else if (job.kind == KIND_DROP && job.user == 0) {
              datagram.pending++;
            }
            jobs_.push_back(job);
            send_order.pop_front();
            datagram.fragments.pop_front();
            top_->queue_reserve = 1;
            if (sent_ == 0) first_send_ = cycle_;
            reserved_.push_back(job.id);
            reserve_delay_ = pick(0, 1);
            sent_++;
          }
        }
      }
    }

    // Handshakes of this cycle
    if (top_->expire_valid && top_->expire_ready) {
      Datagram& datagram = datagrams[expire_queue_.front()];
      expire_queue_.pop_front();
      datagram.expired = true;
      expected_[COUNT_TIMEOUTS]++;
      datagram.expected_gather = 1;
    }

    if (top_->context_request && top_->context_grant) {
      int context = top_->context_address;
      if (!context_live_[context]) fail("bank C access to free context %d", context);
      if (top_->context_write) {
        for (int index = 0; index < 4; index++) bank_c_[context][index] = top_->context_write_data[index];
      } else {
        bank_reads_.push_back({cycle_ + 2, context});
      }
    }

    if (top_->close_valid) {
      int context = top_->close_context;
      Datagram& datagram = datagrams[context_datagram_[context]];
      if (datagram.closed_seen) fail("context %d closed twice", context);
      datagram.closed_seen = true;
    }

    if (top_->pending_release_valid) {
      int context = top_->pending_release_context;
      Datagram& datagram = datagrams[context_datagram_[context]];
      if (datagram.pending <= 0) fail("pending release for context %d with none pending", context);
      datagram.pending--;
      last_release_ = cycle_;
      releases_.push_back(cycle_);
    }

    if (top_->spare_take) {
      if (!top_->spare_valid) fail("spare taken while none offered");
      descriptor_free_[top_->spare_descriptor] = false;
      spares_taken_++;
    }

    if (top_->claim_valid) {
      int descriptor = top_->claim_descriptor;
      if (descriptor_free_[descriptor]) fail("claim of free descriptor %d", descriptor);
      for (int level = 1; level <= top_->claim_granted_level; level++) level_taken_[level].insert(level_entry(descriptor, level));
    }

    if (top_->free_valid) free_descriptor(top_->free_descriptor, top_->free_level, "engine");

    if (top_->release_valid && top_->release_ready) free_run(top_->release_first, top_->release_last, "engine");

    if (top_->split_walk_valid && top_->split_walk_ready) {
      int cell = top_->split_walk_cell;
      if (cell_job_[cell] < 0) fail("split walk of free cell %d", cell);
      walk_results_.push_back({cycle_ + pick(2, 4), link_[cell]});
    }

    uint32_t events = top_->events;
    for (int index = 0; index < COUNTERS; index++) counted_[index] += (events >> index) & 1;

    // Gather model
    if (top_->level0_result_valid) {
      if (!gather_read_issued_) fail("level-0 result without a request");
      gather_read_issued_ = false;
      Node node = unpack_node(top_->level0_result);
      gather_nodes_.push_back(node);
      gather_order_.push_back(gather_read_descriptor_);
      if (gather_nodes_.size() > 600) {
        fail("level-0 walk does not end");
        gather_walking_ = false;
      } else if (node.next_valid) {
        gather_read_descriptor_ = node.next;
        gather_read_pending_ = true;
        if (chance(0.3)) gather_stall_ = true;
      } else {
        gather_walking_ = false;
      }
    }
    if (gather_read_pending_ && top_->level0_read_ready) {
      gather_read_pending_ = false;
      gather_read_issued_ = true;
      gather_waits_ = 0;
    } else if (gather_read_pending_) {
      if (++gather_waits_ > 200) fail("gather level-0 read starved");
    }
    if (gather_stall_) {
      gather_stall_ = false;
    }

    if (gather_active_ && !gather_walking_ && !gather_read_issued_ && !gather_read_pending_) finish_gather();

    if (top_->gather_valid && top_->gather_ready) {
      if (gather_active_) fail("gather job accepted while busy");
      start_gather();
    }

    step_clock();
    cycle_++;
  }

  void start_gather() {
    auto& raw = top_->gather_job;
    int kind = get(raw, 75, 2);
    int context = get(raw, 67, 8);
    bool head_valid = get(raw, 65, 1);
    int head = get(raw, 56, 9);
    int total = get(raw, 40, 16);
    if (kind == 2) {
      int first = get(raw, 29, 11);
      int last = get(raw, 18, 11);
      if (first != CELL_NONE) free_run(first, last, "pass");
      passes_out_++;
      return;
    }
    if (!context_live_[context]) {
      fail("gather job for free context %d", context);
      return;
    }
    Datagram& datagram = datagrams[context_datagram_[context]];
    if (datagram.gathered) fail("datagram %d gathered twice", datagram.id);
    datagram.gathered = true;
    int expected = datagram.expected_gather;
    if (expected < 0) fail("datagram %d: unexpected gather kind %d", datagram.id, kind);
    if (kind != expected) fail("datagram %d: gather kind %d, expected %d", datagram.id, kind, expected);
    if (kind == 0 && total != datagram.total) fail("datagram %d: total %d, expected %d", datagram.id, total, datagram.total);
    gather_active_ = true;
    gather_kind_ = kind;
    gather_context_ = context;
    gather_nodes_.clear();
    gather_order_.clear();
    gather_walking_ = head_valid;
    if (head_valid) {
      gather_read_pending_ = true;
      gather_read_descriptor_ = head;
    }
  }

  void finish_gather() {
    gather_active_ = false;
    Datagram& datagram = datagrams[context_datagram_[gather_context_]];
    if (gather_kind_ == 0) {
      gather_check(datagram, gather_nodes_, gather_order_);
      completed_++;
    } else {
      discarded_++;
    }
    for (size_t index = 0; index < gather_nodes_.size(); index++) {
      const Node& node = gather_nodes_[index];
      if (node.last_cell != CELL_NONE) free_run(node.first_cell, node.last_cell, "gather");
      free_descriptor(gather_order_[index], node.level, "gather");
    }
    datagram.done = true;
  }

  // Contexts free once gathered and nothing pending
  void free_contexts() {
    for (auto& datagram : datagrams) {
      if (datagram.context >= 0 && datagram.done && datagram.pending == 0 && context_live_[datagram.context]) {
        context_live_[datagram.context] = false;
      }
    }
  }

  // Expire datagrams left incomplete once their jobs are done
  void schedule_expiries() {
    for (auto& datagram : datagrams) {
      if (datagram.expire_at_end && datagram.fragments.empty() && datagram.pending == 0 && datagram.context >= 0 &&
          !datagram.closed_seen && !datagram.expired && !expire_listed_.count(datagram.id)) {
        expire_listed_.insert(datagram.id);
        expire_queue_.push_back(datagram.id);
      }
    }
  }

  bool idle() const {
    if (!send_order.empty() || !reserved_.empty() || !expire_queue_.empty() || gather_active_) return false;
    for (auto& datagram : datagrams) {
      if (datagram.pending) return false;
      if (datagram.context >= 0 && !datagram.done) return false;
    }
    return true;
  }

  int run(uint64_t limit) {
    uint64_t quiet = 0;
    while (cycle_ < limit) {
      cycle();
      free_contexts();
      schedule_expiries();
      if (idle()) {
        if (++quiet > 200) break;
      } else {
        quiet = 0;
      }
    }
    if (!idle()) {
      int stuck = 0;
      for (auto& datagram : datagrams) {
        if (datagram.pending || (datagram.context >= 0 && !datagram.done)) {
          if (stuck++ < 5)
            std::fprintf(stderr, "  datagram %d context %d: pending %d complete %d closed %d bytes %d total %d\n",
                         datagram.id, datagram.context, datagram.pending, datagram.complete, datagram.closed_seen,
                         datagram.bytes, datagram.total);
        }
      }
      fail("not idle after %lu cycles (%d datagrams open)", (unsigned long)cycle_, stuck);
    }
    // Final accounting
    int free_count = 0;
    for (int index = 0; index < DESCRIPTORS; index++) free_count += descriptor_free_[index];
    if (free_count != DESCRIPTORS) fail("%d descriptors not returned", DESCRIPTORS - free_count);
    if ((int)free_cells_.size() != CELLS) fail("%d cells not returned", CELLS - (int)free_cells_.size());
    for (int level = 1; level <= 3; level++)
      if (!level_taken_[level].empty()) fail("%zu level %d entries not returned", level_taken_[level].size(), level);
    for (int index : {COUNT_INSERTED, COUNT_DROP_LATE, COUNT_DROP_LIMIT, COUNT_DUPLICATES, COUNT_TRIMMED,
                      COUNT_DISCARD_OVERLAP, COUNT_DISCARD_INVALID, COUNT_TIMEOUTS}) {
      if (counted_[index] != expected_[index])
        fail("counter %s is %lu, expected %lu", counter_name(index), (unsigned long)counted_[index],
             (unsigned long)expected_[index]);
    }
    return errors_;
  }

  uint64_t cycles() const { return cycle_; }
  uint64_t busy_cycles() const { return last_release_ - first_send_; }
  // Cycles per insert between the tenth and the ninetieth percent of the
  // jobs, without the start and the drain
  double middle_interval() const {
    size_t first = releases_.size() / 10;
    size_t last = releases_.size() - 1 - releases_.size() / 10;
    return last > first ? double(releases_[last] - releases_[first]) / double(last - first) : 0.0;
  }
  uint64_t sent() const { return sent_; }
  uint64_t counted(int index) const { return counted_[index]; }
  int completed() const { return completed_; }
  int discarded() const { return discarded_; }
  int spares() const { return spares_taken_; }
  double issue_rate = 1.0;
  Vfru_insert_engine* top_;

 private:
  std::mt19937 random_;
  int fragment_limit_;
  uint64_t cycle_ = 0;
  int errors_ = 0;
  std::deque<int> free_cells_;
  std::vector<int> link_;
  std::vector<int> cell_job_;
  std::vector<int> cell_index_;
  bool descriptor_free_[DESCRIPTORS];
  int descriptor_owner_[DESCRIPTORS];
  int descriptor_cursor_ = 0;
  std::set<int> level_taken_[4];
  bool context_live_[CONTEXTS];
  int context_datagram_[CONTEXTS];
  int context_cursor_ = 0;
  uint32_t bank_c_[CONTEXTS][4];
  std::deque<std::pair<uint64_t, int>> bank_reads_;
  std::deque<std::pair<uint64_t, int>> walk_results_;
  std::vector<Job> jobs_;
  std::deque<int> reserved_;
  int reserve_delay_ = 0;
  std::deque<int> expire_queue_;
  std::set<int> expire_listed_;
  std::map<int, int> late_sent_;
  uint64_t expected_[COUNTERS] = {};
  uint64_t counted_[COUNTERS] = {};
  uint64_t sent_ = 0;
  uint64_t first_send_ = 0;
  uint64_t last_release_ = 0;
  std::vector<uint64_t> releases_;
  uint64_t skipped_ = 0;
  size_t rotate_ = 0;
  // Gather state
  bool gather_active_ = false;
  bool gather_walking_ = false;
  bool gather_read_pending_ = false;
  bool gather_read_issued_ = false;
  bool gather_stall_ = false;
  int gather_waits_ = 0;
  int gather_read_descriptor_ = 0;
  int gather_kind_ = 0;
  int gather_context_ = 0;
  std::vector<Node> gather_nodes_;
  std::vector<int> gather_order_;
  int completed_ = 0;
  int discarded_ = 0;
  int passes_out_ = 0;
  int spares_taken_ = 0;
};

Fragment fragment(int start8, int end_bytes, bool more) { return Fragment{start8, end_bytes, more, KIND_INSERT, 0}; }

struct Result {
  std::string name;
  bool passed;
};

int run_case(const std::string& name, uint32_t seed) {
  Bench bench(seed, 64);
  if (name == "in_order") {
    bench.add_datagram(false, 1480 * 3 + 200, 12, false, 0, false);
    bench.schedule(1, true);
  } else if (name == "shuffled") {
    for (int index = 0; index < 6; index++) bench.add_datagram(index & 1, 2000 + 8 * index, 10, true, 0, false);
    bench.schedule(1, true);
  } else if (name == "interleaved") {
    for (int index = 0; index < 64; index++)
      bench.add_datagram(index % 3 == 0, 400 + 24 * index, 4 + index % 21, index % 4 == 0, 0, false);
    bench.schedule(32, false);
  } else if (name == "overlap_v4") {
    for (int index = 0; index < 40; index++) bench.add_datagram(false, 600 + 8 * index, 6, true, 3, false);
    bench.schedule(4, false);
  } else if (name == "overlap_v6") {
    for (int index = 0; index < 20; index++) bench.add_datagram(true, 800 + 8 * index, 6, true, 1 + index % 2, false);
    bench.schedule(4, false);
  } else if (name == "split") {
    // One early middle fragment, then a fragment that covers it
    bench.add_raw(false, {fragment(20, 240, true), fragment(10, 400, true), fragment(0, 80, true),
                          fragment(50, 800, true), fragment(100, 1000, false)},
                  false);
    // Chained covers and a remainder with nothing left
    bench.add_raw(false, {fragment(30, 320, true), fragment(50, 480, true), fragment(10, 600, true),
                          fragment(60, 520, true), fragment(0, 96, true), fragment(75, 700, false)},
                  false);
    // A cover whose first piece is empty
    bench.add_raw(false, {fragment(0, 160, true), fragment(20, 200, true), fragment(10, 400, true),
                          fragment(50, 640, false)},
                  false);
    for (int index = 0; index < 30; index++) bench.add_datagram(false, 1200 + 8 * index, 5, true, 4, false);
    bench.schedule(3, false);
  } else if (name == "busy_bank") {
    // Every descriptor in level-0 bank 0 and no upper levels, so that the
    // node writes of in-order datagrams queue up at that bank while short
    // datagrams complete with a new head. The gather must see every head as
    // written.
    const int long_datagrams = 6;
    const int long_pieces = 32;
    const int short_datagrams = 10;
    bench.level_limit = 0;
    bench.descriptor_bank = 0;
    for (int round = 0; round < 4; round++) {
      int first = bench.datagrams.size();
      for (int index = 0; index < long_datagrams; index++) {
        std::vector<Fragment> list;
        for (int piece = 0; piece < long_pieces; piece++)
          list.push_back(fragment(piece * 8, (piece + 1) * 64, piece != long_pieces - 1));
        bench.add_raw(index % 2, list, false);
      }
      int shorts = bench.datagrams.size();
      for (int index = 0; index < short_datagrams; index++)
        bench.add_raw(index % 2, {fragment(8, 128, true), fragment(16, 192, false), fragment(0, 64, true)}, false);

      // A fragment of every long datagram and one short fragment a step
      for (int step = 0; step < std::max(long_pieces, 3 * short_datagrams); step++) {
        for (int index = 0; index < long_datagrams && step < long_pieces; index++) bench.send_order.push_back(first + index);
        if (step < 3 * short_datagrams) bench.send_order.push_back(shorts + step / 3);
      }
    }
  } else if (name == "invalid") {
    // Ends past the known total
    bench.add_raw(false, {fragment(100, 900, false), fragment(0, 800, true), fragment(80, 960, true)}, true);
    // Last fragment short of a stored fragment
    bench.add_raw(false, {fragment(0, 800, true), fragment(50, 900, false)}, true);
    // Two last fragments with different totals
    bench.add_raw(false, {fragment(0, 400, true), fragment(50, 600, false), fragment(50, 640, false)}, true);
    // Header plus total over 65,535, either order
    bench.add_raw(false, {fragment(0, 800, true), fragment(8100, 65520, false)}, true);
    bench.add_raw(false, {fragment(8100, 65520, false), fragment(0, 800, true)}, true);
    // An ordinary one beside them
    bench.add_raw(false, {fragment(0, 800, true), fragment(100, 1000, false)}, false);
    bench.schedule(2, false);
  } else if (name == "limit") {
    Bench limited(seed, 6);
    limited.add_datagram(false, 1600, 10, false, 0, true);
    limited.add_datagram(false, 400, 4, true, 0, false);
    limited.schedule(1, true);
    limited.reset();
    int errors = limited.run(200000);
    std::printf("%-12s %s (%lu cycles)\n", name.c_str(), errors ? "FAIL" : "pass", (unsigned long)limited.cycles());
    return errors;
  } else if (name == "expire_late") {
    for (int index = 0; index < 20; index++) bench.add_datagram(index & 1, 900, 6, index % 3 == 0, 0, index % 2 == 0);
    bench.late_extra_jobs = 2;
    for (auto& datagram : bench.datagrams) {
      if (!datagram.expire_at_end) datagram.fragments.push_back(datagram.fragments.back());
      if (!datagram.expire_at_end) datagram.fragments.push_back(datagram.fragments.front());
    }
    bench.schedule(5, false);
  } else if (name == "pass_drop") {
    for (int index = 0; index < 12; index++) {
      std::vector<Fragment> list = {fragment(0, 400, true), fragment(50, 800, false)};
      Fragment pass = {0, 300, true, KIND_PASS, 1};
      Fragment dropped = {25, 600, true, KIND_DROP, 0};
      list.insert(list.begin() + 1, pass);
      if (index % 2) list.insert(list.begin() + 1, dropped);
      bench.add_raw(false, list, index % 2 == 1);
    }
    bench.schedule(3, false);
  } else if (name == "rate_train" || name == "rate_shuffled" || name == "rate_ordered" || name == "rate_mixed" ||
             name == "rate_interleaved" || name == "rate_long") {
    // Insert rate with ideal neighbours: cycles per insert job
    Bench rate(seed, 127);
    rate.grant_rate = 1.0;
    rate.release_rate = 1.0;
    rate.gather_rate = 1.0;
    rate.walk_rate = 1.0;
    if (name == "rate_train" || name == "rate_shuffled") {
      for (int index = 0; index < 8; index++)
        rate.add_datagram(false, 100 * 60 + 20, 60, name == "rate_shuffled", 0, false);
      rate.schedule(1, true);
    } else if (name == "rate_long") {
      // IPv6 datagrams of 60 shuffled fragments of 56 bytes, 8 in flight in turn
      for (int index = 0; index < 16; index++) rate.add_datagram(true, 60 * 56, 60, true, 0, false);
      rate.schedule(8, true);
    } else if (name == "rate_interleaved") {
      // IPv6 datagrams of 840 bytes in 15 fragments, each shuffled, 24 in
      // flight and picked at random
      for (int index = 0; index < 72; index++) rate.add_datagram(true, 15 * 56, 15, true, 0, false);
      rate.schedule(24, false);
    } else {
      for (int index = 0; index < 96; index++)
        rate.add_datagram(index % 3 == 0, 80 * 12 + 8 * (index % 7), 4 + index % 21,
                          name == "rate_mixed" && index % 3 == 1, 0, false);
      rate.schedule(32, name == "rate_ordered");
    }
    rate.reset();
    int errors = rate.run(2000000);
    double interval = double(rate.busy_cycles()) / double(rate.sent());
    std::printf("%-12s %s (%lu jobs in %lu cycles: %.2f cycles per insert, %.2f in the middle 80%%)\n", name.c_str(),
                errors ? "FAIL" : "pass", (unsigned long)rate.sent(), (unsigned long)rate.busy_cycles(), interval,
                rate.middle_interval());
    return errors;
  } else if (name == "stress") {
    bench.grant_rate = 0.5;
    bench.release_rate = 0.5;
    bench.gather_rate = 0.5;
    for (int index = 0; index < 120; index++)
      bench.add_datagram(index % 2, 300 + 40 * (index % 30), 3 + index % 12, index % 3 != 0, index % 4, index % 7 == 0);
    bench.schedule(24, false);
  } else {
    std::fprintf(stderr, "unknown case %s\n", name.c_str());
    return 1;
  }
  bench.reset();
  int errors = bench.run(2000000);
  std::printf("%-12s %s (%lu cycles, %lu jobs, %d complete, %d discarded, %d spares, inserted %lu)\n", name.c_str(),
              errors ? "FAIL" : "pass", (unsigned long)bench.cycles(), (unsigned long)bench.sent(), bench.completed(),
              bench.discarded(), bench.spares(), (unsigned long)bench.counted(COUNT_INSERTED));
  return errors;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string which = argc > 1 ? argv[1] : "all";
  uint32_t seed = argc > 2 ? std::atoi(argv[2]) : 1;
  std::vector<std::string> cases = {"in_order", "shuffled",  "interleaved", "overlap_v4", "overlap_v6", "split",
                                    "busy_bank", "invalid",  "limit",     "expire_late", "pass_drop",  "stress",
                                    "rate_train", "rate_shuffled", "rate_ordered", "rate_mixed", "rate_interleaved",
                                    "rate_long"};
  if (which != "all") cases = {which};
  int passed = 0;
  int failed = 0;
  for (auto& name : cases) {
    if (run_case(name, seed)) {
      failed++;
    } else {
      passed++;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
