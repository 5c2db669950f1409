// Lane product sweep

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>

#include "Vlane_sweep.h"
#include "verilated.h"

namespace {

struct Sweep {
  const char *name;
  const char *position;
  int coef_shift;
  int sample_shift;
};

// Each sweep pairs one coefficient with one sample and holds the other two
// inputs at 0, so the pair meets in one tree only. The other tree then sees
// the pair in different products and must give 0.
const Sweep sweeps[] = {
  {"i_first", "coef_i x sample_i, first product of tree_i", 0, 0},
  {"i_second", "coef_q x sample_q, subtracted product of tree_i", 16, 12},
  {"q_first", "coef_i x sample_q, first product of tree_q", 0, 12},
  {"q_second", "coef_q x sample_i, added product of tree_q", 16, 0},
};

int64_t signed_bits(uint32_t value, int width) {
  return int32_t(value << (32 - width)) >> (32 - width);
}

}  // namespace

int main(int argc, char **argv) {
  const Sweep *sweep = nullptr;
  for (const Sweep &candidate : sweeps) {
    if (argc == 2 && std::strcmp(candidate.name, argv[1]) == 0) {
      sweep = &candidate;
    }
  }
  if (sweep == nullptr) {
    std::printf("lane_sweep: FAIL, name one sweep of i_first, i_second, q_first and q_second\n");
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  auto lane = std::make_unique<Vlane_sweep>(context.get());
  auto start = std::chrono::steady_clock::now();
  std::printf("lane_sweep: %s, %s\n", sweep->name, sweep->position);
  std::fflush(stdout);

  uint64_t cases = 0;
  for (uint32_t coef = 0; coef < 0x10000; coef++) {
    // Load the coefficient register
    lane->coef = coef << sweep->coef_shift;
    lane->sample = 0;
    lane->clk = 0;
    lane->eval();
    lane->clk = 1;
    lane->eval();
    lane->clk = 0;
    lane->eval();
    if (lane->coef_now != lane->coef) {
      std::printf("lane_sweep: FAIL, %s: coefficient register holds 0x%08x, not 0x%08x\n", sweep->name,
                  lane->coef_now, lane->coef);
      return 1;
    }
    const int64_t coef_i = signed_bits(lane->coef & 0xffff, 16);
    const int64_t coef_q = signed_bits(lane->coef >> 16, 16);

    for (uint32_t sample = 0; sample < 0x1000; sample++) {
      lane->sample = sample << sweep->sample_shift;
      lane->eval();
      const int64_t sample_i = signed_bits(lane->sample & 0xfff, 12);
      const int64_t sample_q = signed_bits(lane->sample >> 12, 12);
      const uint32_t product_i = uint32_t(coef_i * sample_i - coef_q * sample_q);
      const uint32_t product_q = uint32_t(coef_i * sample_q + coef_q * sample_i);

      // Compare both the full sum of the two rows and the sum of their live
      // bits with the constant bits restored
      const uint32_t sum_i = lane->sum_i + lane->carry_i;
      const uint32_t sum_q = lane->sum_q + lane->carry_q;
      const uint32_t kept_i = (0xf0000000u | (lane->sum_i & 0x0fffffffu)) + (lane->carry_i & 0x1ffffff8u);
      const uint32_t kept_q = (0xf0000000u | (lane->sum_q & 0x0fffffffu)) + (lane->carry_q & 0x1ffffff8u);
      if (sum_i != product_i || sum_q != product_q || kept_i != product_i || kept_q != product_q) {
        std::printf("lane_sweep: FAIL, %s at coef_i %lld coef_q %lld sample_i %lld sample_q %lld: tree_i gives "
                    "0x%08x (0x%08x from the live bits) for product_i 0x%08x, tree_q 0x%08x (0x%08x) for "
                    "product_q 0x%08x\n",
                    sweep->name, (long long)coef_i, (long long)coef_q, (long long)sample_i, (long long)sample_q,
                    sum_i, kept_i, product_i, sum_q, kept_q, product_q);
        return 1;
      }
      cases++;
    }

    // Report every quarter of the coefficients
    if ((coef & 0x3fff) == 0x3fff) {
      const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      std::printf("lane_sweep: %s, coefficients to 0x%04x done, %llu cases in %.0f s\n", sweep->name, coef,
                  (unsigned long long)cases, seconds);
      std::fflush(stdout);
    }
  }

  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("lane_sweep: %s PASS, %llu cases in %.0f s\n", sweep->name, (unsigned long long)cases, seconds);
  return 0;
}
