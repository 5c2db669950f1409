// Sweep of K over q and the rounded-up t / 2^14

#include "Vmiter.h"
#include "verilated.h"
#include <cstdio>
#include <cstdlib>

// Run every q in [first, last) against every t8[29:14] and both values of
// t8[13:0] != 0, which are the only ways t8[13:0] reaches K
int main(int argc, char **argv) {
  if (argc != 3) {
    std::printf("usage: %s FIRST_Q LAST_Q\n", argv[0]);
    return 2;
  }
  unsigned first = std::strtoul(argv[1], nullptr, 0);
  unsigned last = std::strtoul(argv[2], nullptr, 0);
  VerilatedContext context;
  Vmiter model{&context};
  unsigned long long runs = 0;
  unsigned long long differ = 0;
  for (unsigned q = first; q < last; q++) {
    model.in_q8 = q;
    for (unsigned high = 0; high < (1u << 16); high++) {
      for (unsigned nonzero = 0; nonzero < 2; nonzero++) {
        model.in_t8 = (high << 14) | nonzero;
        model.eval();
        runs++;
        if (model.trigger) {
          if (differ == 0) {
            std::printf("differs at q8 %u t8 0x%08x\n", q, (high << 14) | nonzero);
          }
          differ++;
        }
      }
    }
  }
  std::printf("q8 %u to %u: %llu runs, %llu differ\n", first, last - 1, runs, differ);
  return differ ? 1 : 0;
}
