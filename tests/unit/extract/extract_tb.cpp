// Random and directed packets against a byte-level model of the extractor
#include "Vextract_harness.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int kMaxPacket = 9600;

struct Expected {
  bool ipv6 = false;
  uint8_t key[36] = {};  // key[0] is bits 287:280
  unsigned offset8 = 0;
  bool more = false;
  unsigned header_bytes = 0;
  unsigned payload_bytes = 0;
  unsigned frag_header_at = 0;
  unsigned frag_next_header = 0;
  unsigned next_header_at = 0;
  bool unsupported = false;
  bool malformed = false;
  uint64_t due_cycle = 0;
  std::string name;
};

struct Packet {
  std::vector<uint8_t> bytes;  // padded to whole beats, garbage past length
  size_t length = 0;
  std::string name;
};

std::mt19937_64 rng(1);

unsigned pick(unsigned low, unsigned high) {
  return low + static_cast<unsigned>(rng() % (high - low + 1));
}

bool chance(unsigned percent) { return pick(1, 100) <= percent; }

bool is_extension(unsigned next_header) {
  return next_header == 0 || next_header == 43 || next_header == 60;
}

Expected model(const Packet& packet) {
  const std::vector<uint8_t>& b = packet.bytes;
  const size_t n = packet.length;
  Expected e;
  e.name = packet.name;
  unsigned version = b[0] >> 4;
  e.ipv6 = version == 6;
  unsigned stated = kMaxPacket;
  bool supported = false;

  if (version == 4) {
    unsigned ihl = b[0] & 15;
    unsigned total = (b[2] << 8) | b[3];
    bool mf = (b[6] >> 5) & 1;
    unsigned offset = ((b[6] & 31) << 8) | b[7];
    if (n >= 4 && total >= 20) stated = total;
    supported = n >= 20 && ihl >= 5 && (mf || offset != 0);
    if (supported) {
      int payload = static_cast<int>(total) - static_cast<int>(ihl * 4);
      for (int i = 0; i < 4; i++) e.key[36 - 11 + i] = b[12 + i];
      for (int i = 0; i < 4; i++) e.key[36 - 7 + i] = b[16 + i];
      e.key[36 - 3] = b[9];
      e.key[36 - 2] = b[4];
      e.key[36 - 1] = b[5];
      e.offset8 = offset;
      e.more = mf;
      e.header_bytes = ihl * 4;
      e.payload_bytes = static_cast<unsigned>(payload) & 0xffff;
      e.malformed = payload < 0 || (mf && (payload == 0 || payload % 8 != 0)) ||
                    offset * 8 + payload > 65528 || total > kMaxPacket;
    }
  } else if (version == 6) {
    unsigned payload_length = (b[4] << 8) | b[5];
    if (n >= 6) stated = payload_length + 40;
    if (n >= 40) {
      unsigned slot = 5;
      unsigned type = b[6];
      unsigned named = 6;
      bool found = false;
      while (slot < 16 && 8 * slot + 8 <= n) {
        if (type == 44) {
          found = true;
          break;
        }
        if (!is_extension(type)) break;
        named = 8 * slot;
        type = b[8 * slot];
        slot += b[8 * slot + 1] + 1;
      }
      if (found) {
        unsigned at = 8 * slot;
        unsigned offset = (b[at + 2] << 5) | (b[at + 3] >> 3);
        bool more = b[at + 3] & 1;
        supported = more || offset != 0;
        if (supported) {
          for (int i = 0; i < 32; i++) e.key[i] = b[8 + i];
          for (int i = 0; i < 4; i++) e.key[32 + i] = b[at + 4 + i];
          int header = static_cast<int>(at) + 8;
          int payload = static_cast<int>(payload_length) + 40 - header;
          e.offset8 = offset;
          e.more = more;
          e.header_bytes = header;
          e.payload_bytes = static_cast<unsigned>(payload) & 0xffff;
          e.frag_header_at = at;
          e.frag_next_header = b[at];
          e.next_header_at = named;
          e.malformed = payload < 0 || (more && (payload == 0 || payload % 8 != 0)) ||
                        offset * 8 + payload > 65528 || payload_length + 40 > kMaxPacket;
        }
      }
    }
  }

  if (!supported) {
    e.unsupported = true;
    e.malformed = false;
    e.header_bytes = 0;
    e.payload_bytes = stated > kMaxPacket ? kMaxPacket : stated;
  }
  return e;
}

void put16(std::vector<uint8_t>& b, size_t at, unsigned value) {
  b[at] = (value >> 8) & 255;
  b[at + 1] = value & 255;
}

Packet finish(std::vector<uint8_t> bytes, size_t length, const std::string& name) {
  Packet packet;
  packet.length = length;
  packet.name = name;
  size_t beats = (length + 31) / 32;
  if (beats == 0) beats = 1;
  bytes.resize(beats * 32);
  for (size_t i = length; i < bytes.size(); i++) bytes[i] = rng() & 255;
  packet.bytes = bytes;
  return packet;
}

Packet make_ipv4() {
  unsigned ihl = chance(80) ? 5 : pick(5, 15);
  unsigned payload = 8 * pick(0, 60) + (chance(10) ? pick(1, 7) : 0);
  unsigned total = ihl * 4 + payload;
  std::vector<uint8_t> b(total + 64);
  for (auto& x : b) x = rng() & 255;
  b[0] = 0x40 | ihl;
  bool mf = chance(70);
  unsigned offset = chance(30) ? 0 : pick(0, 8191);
  if (!mf && offset == 0 && chance(80)) offset = pick(1, 1000);
  b[6] = (b[6] & 0xc0) | (mf ? 0x20 : 0) | (offset >> 8);
  b[7] = offset & 255;
  if (chance(5)) total = pick(0, ihl * 4);
  if (chance(3)) total = pick(9601, 65535);
  if (chance(3)) b[0] = 0x40 | pick(0, 4);
  put16(b, 2, total);
  size_t length = total;
  if (chance(5)) length = pick(1, 40);
  if (chance(5)) length += pick(1, 40);
  if (length > b.size()) b.resize(length);
  if (length == 0) length = 1;
  return finish(b, length, "ipv4");
}

Packet make_ipv6() {
  std::vector<uint8_t> b(200 + 600);
  for (auto& x : b) x = rng() & 255;
  b[0] = 0x60 | (b[0] & 15);
  size_t at = 40;
  unsigned* named = nullptr;
  unsigned extensions = pick(0, 6);
  size_t named_at = 6;
  const unsigned kinds[3] = {0, 43, 60};
  for (unsigned i = 0; i < extensions; i++) {
    unsigned kind = kinds[pick(0, 2)];
    b[named_at] = kind;
    unsigned length_units = chance(70) ? 0 : pick(1, chance(90) ? 3 : 40);
    b[at + 1] = length_units;
    named_at = at;
    at += 8 * (length_units + 1);
    if (at > 700) break;
  }
  (void)named;
  if (at <= 700) {
    b[named_at] = chance(90) ? 44 : pick(0, 255);
    bool more = chance(70);
    unsigned offset = chance(30) ? 0 : pick(0, 8191);
    if (!more && offset == 0 && chance(80)) offset = pick(1, 1000);
    b[at + 2] = offset >> 5;
    b[at + 3] = ((offset & 31) << 3) | (b[at + 3] & 6) | (more ? 1 : 0);
    at += 8;
  }
  unsigned payload = 8 * pick(0, 40) + (chance(10) ? pick(1, 7) : 0);
  size_t length = at + payload;
  unsigned payload_length = static_cast<unsigned>(length - 40);
  if (chance(5)) payload_length = pick(0, 120);
  if (chance(3)) payload_length = pick(9561, 65535);
  put16(b, 4, payload_length);
  if (chance(5)) length = pick(1, 140);
  if (length > b.size()) b.resize(length);
  return finish(b, length, "ipv6");
}

Packet make_other() {
  size_t length = pick(1, 100);
  std::vector<uint8_t> b(length);
  for (auto& x : b) x = rng() & 255;
  if (chance(50)) b[0] = (b[0] & 15) | (pick(0, 15) << 4);
  return finish(b, length, "other");
}

// A chain of extension headers that puts the Fragment header at byte 120
Packet make_long_chain(bool past_limit) {
  std::vector<uint8_t> b(400);
  for (auto& x : b) x = rng() & 255;
  b[0] = 0x60;
  size_t named_at = 6;
  size_t at = 40;
  size_t last = past_limit ? 128 : 120;
  while (at < last) {
    b[named_at] = 60;
    b[at + 1] = 0;
    named_at = at;
    at += 8;
  }
  b[named_at] = 44;
  b[at + 2] = 0;
  b[at + 3] = 1;
  size_t length = at + 8 + 64;
  put16(b, 4, static_cast<unsigned>(length - 40));
  return finish(b, length, past_limit ? "chain past 128" : "chain to 120");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bool corrupt = false;
  unsigned long packets = 20000;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--corrupt")) corrupt = true;
    if (!strncmp(argv[i], "--packets=", 10)) packets = strtoul(argv[i] + 10, nullptr, 10);
    if (!strncmp(argv[i], "--seed=", 7)) rng.seed(strtoull(argv[i] + 7, nullptr, 10));
  }

  Vextract_harness dut;
  uint64_t cycle = 0;
  auto tick = [&]() {
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    cycle++;
  };

  dut.reset_n = 0;
  dut.beat_valid = 0;
  for (int i = 0; i < 4; i++) tick();
  dut.reset_n = 1;

  std::deque<Expected> expected;
  unsigned long failures = 0;
  unsigned long checked = 0;
  unsigned long counts[4] = {};
  unsigned long outcome[2][3] = {};

  auto compare = [&](const Expected& e) {
    std::string bad;
    auto field = [&](const char* name, unsigned long got, unsigned long want) {
      if (got != want) {
        char text[128];
        snprintf(text, sizeof text, " %s=%lx(want %lx)", name, got, want);
        bad += text;
      }
    };
    if (cycle != e.due_cycle) field("cycle", cycle, e.due_cycle);
    field("ipv6", dut.ipv6, e.ipv6);
    field("unsupported", dut.unsupported, e.unsupported);
    field("malformed", dut.malformed, e.malformed);
    field("header_bytes", dut.header_bytes, e.header_bytes);
    field("payload_bytes", dut.payload_bytes, e.payload_bytes);
    if (!e.unsupported) {
      field("offset8", dut.offset8, e.offset8);
      field("more", dut.more, e.more);
      if (e.ipv6) {
        field("frag_header_at", dut.frag_header_at, e.frag_header_at);
        field("frag_next_header", dut.frag_next_header, e.frag_next_header);
        field("next_header_at", dut.next_header_at, e.next_header_at);
      }
      for (int i = 0; i < 36; i++) {
        int bit = 287 - 8 * i - 7;
        unsigned got = (dut.key[bit / 32] >> (bit % 32)) & 255;
        if (got != e.key[i]) {
          field("key byte", i, 0);
          break;
        }
      }
    }
    checked++;
    outcome[e.ipv6][e.unsupported ? 0 : e.malformed ? 1 : 2]++;
    if (!bad.empty()) {
      if (failures < 10) printf("MISS %s:%s\n", e.name.c_str(), bad.c_str());
      failures++;
    }
  };

  auto step = [&]() {
    tick();
    dut.eval();
    if (dut.header_valid) {
      if (expected.empty()) {
        printf("MISS header with no packet at cycle %lu\n", static_cast<unsigned long>(cycle));
        failures++;
      } else {
        compare(expected.front());
        expected.pop_front();
      }
    }
  };

  auto send = [&](const Packet& packet, bool back_to_back) {
    Expected e = model(packet);
    if (corrupt) e.payload_bytes ^= 1;
    size_t beats = packet.bytes.size() / 32;
    bool ipv6 = (packet.bytes[0] >> 4) == 6;
    size_t deciding = ipv6 ? std::min<size_t>(3, beats - 1) : 0;
    for (size_t beat = 0; beat < beats; beat++) {
      if (!back_to_back) {
        while (chance(30)) {
          dut.beat_valid = 0;
          step();
        }
      }
      dut.beat_valid = 1;
      dut.beat_last = beat == beats - 1;
      for (int word = 0; word < 8; word++) {
        uint32_t value = 0;
        for (int lane = 0; lane < 4; lane++) value |= packet.bytes[32 * beat + 4 * word + lane] << (8 * lane);
        dut.beat_data[word] = value;
      }
      size_t valid_bytes = beat == beats - 1 ? packet.length - 32 * beat : 32;
      dut.beat_keep = valid_bytes >= 32 ? 0xffffffffu : ((1u << valid_bytes) - 1);
      if (beat == deciding) {
        // The beat is sampled at the next edge; the header follows three edges later
        e.due_cycle = cycle + 3;
        expected.push_back(e);
      }
      step();
    }
    dut.beat_valid = 0;
  };

  // Directed cases
  send(make_long_chain(false), false);
  send(make_long_chain(true), false);
  for (int i = 0; i < 50; i++) send(make_long_chain(i % 2), true);

  for (unsigned long i = 0; i < packets; i++) {
    unsigned kind = pick(0, 9);
    Packet packet = kind < 4 ? make_ipv4() : kind < 9 ? make_ipv6() : make_other();
    counts[kind < 4 ? 0 : kind < 9 ? 1 : 2]++;
    send(packet, chance(50));
  }
  for (int i = 0; i < 10; i++) step();

  if (!expected.empty()) {
    printf("MISS %zu packets without a header\n", expected.size());
    failures += expected.size();
  }
  printf("extract: %lu IPv4, %lu IPv6, %lu other, %lu headers checked\n", counts[0], counts[1],
         counts[2], checked);
  printf("extract: IPv4 unsupported %lu, malformed %lu, good %lu; IPv6 unsupported %lu, malformed %lu, good %lu\n",
         outcome[0][0], outcome[0][1], outcome[0][2], outcome[1][0], outcome[1][1], outcome[1][2]);
  printf("extract: %lu passed, %lu failed\n", checked - std::min(checked, failures), failures);
  return failures ? 1 : 0;
}
