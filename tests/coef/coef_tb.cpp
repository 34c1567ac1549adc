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
constexpr int kLatency = 4;  // start cycle to the first coefficient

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

  // Batch b starts in cycle 4b and holds its four cases on the inputs in cycles 4b+1 to 4b+4.
  // Subband k of batch b is in its coefficient register from cycle 4b+4+k.
  const uint64_t batches = (kCases + kSubbands - 1) / kSubbands;
  const uint64_t cycles = batches * kSubbands + kLatency + kSubbands;
  uint64_t checked = 0;
  uint64_t failed = 0;

  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    dut->start = (cycle % kSubbands == 0) && (cycle / kSubbands < batches);

    if (cycle >= 1) {
      const uint64_t batch = (cycle - 1) / kSubbands;
      uint64_t count_bits = 0;
      for (int k = 0; k < kSubbands; k++) {
        const uint64_t index = batch * kSubbands + k;
        const uint32_t count = index < kCases ? case_count(index) : 1;
        const uint32_t weight = index < kCases ? case_weight(index) : 0;
        count_bits |= uint64_t{count} << (9 * k);
        dut->weight[k / 2] = (k % 2 == 0) ? ((dut->weight[k / 2] & 0xFFFF0000u) | weight)
                                          : ((dut->weight[k / 2] & 0x0000FFFFu) | (weight << 16));
      }
      dut->count = count_bits;
      dut->age = 0x688;  // age of subband k is k
    }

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
