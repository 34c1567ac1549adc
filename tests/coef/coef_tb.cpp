#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vbpa_coef.h"
#include "verilated.h"

namespace {

constexpr uint32_t kWeights = 65536;
constexpr uint32_t kCounts = 511;
constexpr uint64_t kCases = uint64_t{kWeights} * kCounts;
constexpr int kSubbands = 4;
constexpr int kLatency = 3;  // start cycle to the first coefficient

uint32_t case_count(uint64_t index) { return 1 + static_cast<uint32_t>(index / kWeights); }
uint32_t case_weight(uint64_t index) { return static_cast<uint32_t>(index % kWeights); }

uint32_t expected(uint32_t weight, uint32_t count) {
  return (2 * weight + count) / (2 * count);
}

void tick(Vbpa_coef& dut) {
  dut.clk = 0;
  dut.eval();
  dut.clk = 1;
  dut.eval();
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vbpa_coef>(context.get());

  dut->scan_en = 0;
  dut->start = 0;
  dut->rst_n = 0;
  tick(*dut);
  tick(*dut);
  dut->rst_n = 1;

  // Batch b starts in cycle 4b with its four cases on the inputs in that cycle only; the other
  // cycles carry unrelated values. Subband k of batch b is in its coefficient register from cycle
  // 4b+3+k. The ages move with the batch so that every weight register is used, and every third
  // batch gives its counts and ages on the other row and picks it, the unused row carrying noise.
  const uint64_t batches = (kCases + kSubbands - 1) / kSubbands;
  const uint64_t cycles = batches * kSubbands + kLatency + kSubbands;
  uint64_t checked = 0;
  uint64_t failed = 0;
  uint32_t noise = 0x12345678u;

  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    const bool starting = (cycle % kSubbands == 0) && (cycle / kSubbands < batches);
    dut->start = starting;

    noise = noise * 1664525u + 1013904223u;
    uint64_t count_bits = noise & ((uint64_t{1} << 36) - 1);
    uint64_t other_bits = (uint64_t{noise} * 0x9E3779B97F4A7C15ull) >> 28;
    bool pick_other = (noise & 1u) != 0;
    uint32_t age_bits = noise >> 20;
    uint32_t other_age_bits = noise >> 7;
    uint32_t weights[8];
    for (int a = 0; a < 8; a++) weights[a] = (noise >> a) & 0xFFFFu;

    if (starting) {
      const uint64_t batch = cycle / kSubbands;
      uint64_t case_bits = 0;
      uint32_t case_ages = 0;
      for (int k = 0; k < kSubbands; k++) {
        const uint64_t index = batch * kSubbands + k;
        const uint32_t count = index < kCases ? case_count(index) : 1;
        const uint32_t weight = index < kCases ? case_weight(index) : 0;
        const uint32_t age = static_cast<uint32_t>(2 * k + batch) % 8;
        case_bits |= uint64_t{count} << (9 * k);
        case_ages |= age << (3 * k);
        weights[age] = weight;
      }
      pick_other = batch % 3 == 1;
      if (pick_other) {
        other_bits = case_bits;
        other_age_bits = case_ages;
      } else {
        count_bits = case_bits;
        age_bits = case_ages;
      }
    }
    dut->count = count_bits;
    dut->count_other = other_bits & ((uint64_t{1} << 36) - 1);
    dut->pick_other = pick_other;
    dut->age = age_bits & 0xFFFu;
    dut->age_other = other_age_bits & 0xFFFu;
    for (int i = 0; i < 4; i++) dut->weight[i] = weights[2 * i] | (weights[2 * i + 1] << 16);

    dut->clk = 0;
    dut->eval();

    if (cycle >= kLatency) {
      const uint64_t offset = cycle - kLatency;
      const int k = static_cast<int>(offset % kSubbands);
      const uint64_t index = (offset / kSubbands) * kSubbands + k;
      if (index < kCases) {
        const uint32_t count = case_count(index);
        const uint32_t weight = case_weight(index);
        const uint32_t got = (dut->coef >> (16 * k)) & 0xFFFFu;
        const uint32_t want = expected(weight, count);
        checked++;
        if (got != want) {
          if (failed < 10) {
            std::printf("coef mismatch: n=%u w=%u got %u expected %u\n", count, weight, got, want);
          }
          failed++;
        }
      }
    }

    dut->clk = 1;
    dut->eval();
  }

  dut->final();
  if (checked != kCases) {
    std::printf("coef: checked %llu of %llu cases\n", static_cast<unsigned long long>(checked),
                static_cast<unsigned long long>(kCases));
    failed++;
  }
  std::printf("coef: %llu passed, %llu failed\n", static_cast<unsigned long long>(checked - failed),
              static_cast<unsigned long long>(failed));
  return failed == 0 ? 0 : 1;
}
