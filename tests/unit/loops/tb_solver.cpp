// ============================================================================
// tb_solver.cpp
// solver and apply against model vectors
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vsolver_apply_tb.h"
#include "verilated.h"

struct Record {
  char kind;
  long edge;
  std::vector<std::string> fields;
};

static void set_wide(VlWide<8>& wide, const std::string& hex) {
  for (int w = 0; w < 8; w++) {
    wide[w] = (uint32_t)std::stoul(hex.substr(hex.size() - 8 * (w + 1), 8), nullptr, 16);
  }
}

static std::string get_wide(const VlWide<8>& wide) {
  char text[72];
  for (int w = 0; w < 8; w++) {
    std::snprintf(text + 8 * w, 9, "%08x", wide[7 - w]);
  }
  return std::string(text);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* path = argc > 1 ? argv[1] : "solver.vec";
  std::ifstream vectors(path);
  if (!vectors) {
    std::printf("FAIL cannot open %s\n", path);
    return 1;
  }
  std::vector<Record> records;
  std::string line;
  while (std::getline(vectors, line)) {
    std::istringstream stream(line);
    Record record;
    std::string kind;
    stream >> kind >> record.edge;
    record.kind = kind[0];
    std::string field;
    while (stream >> field) {
      record.fields.push_back(field);
    }
    records.push_back(record);
  }

  Vsolver_apply_tb top;
  top.clk_smp = 0;
  top.clk_qtr = 0;
  top.rst_smp_n = 0;
  top.rst_qtr_n = 0;
  top.eval();
  top.clk_smp = 1;
  top.clk_qtr = 1;
  top.eval();
  top.clk_smp = 0;
  top.eval();
  top.rst_smp_n = 1;
  top.rst_qtr_n = 1;
  top.eval();

  long last_edge = records.empty() ? 0 : records.back().edge;
  size_t next = 0;
  std::vector<std::string> expected;
  long errors = 0;
  long updates = 0;
  for (long edge = 1; edge <= last_edge; edge++) {
    while (next < records.size() && records[next].edge == edge && records[next].kind == 'I') {
      const std::vector<std::string>& f = records[next].fields;
      set_wide(top.blk_err, f[0]);
      top.blk_drop = std::stoul(f[1], nullptr, 16);
      top.blk_done = std::stoul(f[2], nullptr, 16);
      top.trk_lock = std::stoul(f[3], nullptr, 16);
      top.cfg_track_en = std::stoul(f[4], nullptr, 16);
      top.cfg_solver_en = std::stoul(f[5], nullptr, 16);
      top.cfg_slope_thr = std::stoul(f[6], nullptr, 16);
      top.cfg_off_clamp = std::stoul(f[7], nullptr, 16);
      top.cfg_blk_len = std::stoul(f[8], nullptr, 16);
      next++;
    }
    top.eval();
    top.clk_smp = 1;
    if (edge % 4 == 0) {
      top.clk_qtr = 1;
    }
    top.eval();
    while (next < records.size() && records[next].edge == edge && records[next].kind == 'O') {
      expected = records[next].fields;
      next++;
    }
    if (!expected.empty()) {
      char text[160];
      std::snprintf(text, sizeof text, "%x %x %04x %04x %02x %x %x %x", top.apply_req, top.srv_update,
                    top.fit_offset, top.fit_slope, top.solve_count, top.slope_held, top.too_few, top.off_apply);
      std::string want;
      for (size_t k = 1; k < expected.size(); k++) {
        want += (k > 1 ? " " : "") + expected[k];
      }
      std::string data = get_wide(top.off_data);
      if (data != expected[0] || want != text) {
        if (errors < 10) {
          std::printf("edge %ld:\n  got  %s %s\n  want %s %s\n", edge, data.c_str(), text, expected[0].c_str(),
                      want.c_str());
        }
        errors++;
      }
      updates += top.srv_update && edge % 4 == 0;
    }
    top.clk_smp = 0;
    if (edge % 4 == 0) {
      top.clk_qtr = 0;
    }
    top.eval();
  }
  std::printf("solver: %ld edges, %ld updates, %ld mismatches\n", last_edge, updates, errors);
  std::printf("%s\n", errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}
