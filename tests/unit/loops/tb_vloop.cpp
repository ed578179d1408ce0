// ============================================================================
// tb_vloop.cpp
// vloop against model vectors
// ============================================================================

#include <cstdio>
#include <cstdint>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>

#include "Vvloop.h"
#include "verilated.h"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* path = argc > 1 ? argv[1] : "vloop.vec";
  std::ifstream vectors(path);
  if (!vectors) {
    std::printf("FAIL cannot open %s\n", path);
    return 1;
  }

  Vvloop top;
  top.clk_smp = 0;
  top.clk_half = 0;
  top.rst_smp_n = 0;
  top.rst_half_n = 0;
  top.eval();

  // edge 0 at divider phase 0 with reset held, release after it
  top.clk_smp = 1;
  top.clk_half = 1;
  top.eval();
  top.clk_smp = 0;
  top.eval();
  top.rst_smp_n = 1;
  top.rst_half_n = 1;
  top.eval();

  std::string line;
  long edge = 0;
  long errors = 0;
  while (std::getline(vectors, line)) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "C") {
      unsigned en, kp, ki, thr;
      fields >> std::hex >> en >> kp >> ki >> thr;
      top.cfg_loop_en = en;
      top.cfg_kp = kp;
      top.cfg_ki = ki;
      top.cfg_lock_thr = thr;
      continue;
    }
    uint64_t err;
    unsigned act, phase[4], freq, lock;
    fields >> std::hex >> err >> act >> phase[3] >> phase[2] >> phase[1] >> phase[0] >> freq >> lock;
    top.loop_err = err;
    top.loop_act = act;
    top.eval();

    edge++;
    top.clk_smp = 1;
    if (edge % 2 == 0) {
      top.clk_half = 1;
    }
    top.eval();

    bool match = top.freq == freq && top.loop_lock == lock;
    for (int p = 0; p < 4; p++) {
      match = match && ((top.loop_phase >> (16 * p)) & 0xFFFF) == phase[p];
    }
    if (!match) {
      if (errors < 10) {
        std::printf("edge %ld: phase %016llx freq %04x lock %d, expected %04x%04x%04x%04x %04x %d\n", edge,
                    (unsigned long long)top.loop_phase, top.freq, top.loop_lock, phase[3], phase[2], phase[1],
                    phase[0], freq, lock);
      }
      errors++;
    }

    top.clk_smp = 0;
    if (edge % 2 == 0) {
      top.clk_half = 0;
    }
    top.eval();
  }
  std::printf("vloop: %ld edges, %ld mismatches\n", edge, errors);
  std::printf("%s\n", errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}
