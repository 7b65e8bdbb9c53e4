#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

struct Window {
  uint64_t from;
  uint64_t to;
  std::string file;
  std::unique_ptr<VerilatedVcdC> vcd;
  bool open = false;
  bool done = false;
};

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vpower_bench> bench{new Vpower_bench{context.get(), ""}};

  // TRACE WINDOWS
  // Each +trace=FROM_NS:TO_NS:FILE writes one window of this run to its own
  // file. Times are in ps, the precision of the bench. A file is opened at
  // its window's first time slot, so its first dump holds every value.
  std::vector<Window> windows;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+trace=", 0) != 0) {
      continue;
    }
    double from_ns = 0.0;
    double to_ns = 0.0;
    int consumed = 0;
    if (std::sscanf(argument.c_str(), "+trace=%lf:%lf:%n", &from_ns, &to_ns, &consumed) != 2 || consumed == 0
        || to_ns <= from_ns || argument.size() <= static_cast<size_t>(consumed)) {
      std::printf("TRACE argument %s not understood\n", argument.c_str());
      return 1;
    }
    Window window;
    window.from = static_cast<uint64_t>(from_ns * 1000.0 + 0.5);
    window.to = static_cast<uint64_t>(to_ns * 1000.0 + 0.5);
    window.file = argument.substr(consumed);
    windows.push_back(std::move(window));
  }

  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
    for (Window& window : windows) {
      if (window.done || now < window.from) {
        continue;
      }
      if (!window.open) {
        window.vcd.reset(new VerilatedVcdC);
        bench->trace(window.vcd.get(), 99);
        window.vcd->open(window.file.c_str());
        window.open = true;
      }
      window.vcd->dump(now);
      if (now >= window.to) {
        window.vcd->close();
        window.done = true;
      }
    }
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  std::printf("TRACE end_ns %.3f\n", context->time() / 1000.0);
  int status = 0;
  for (const Window& window : windows) {
    if (!window.done) {
      std::printf("TRACE window %.3f to %.3f ns not reached\n", window.from / 1000.0, window.to / 1000.0);
      status = 1;
    }
  }
  return status;
}
