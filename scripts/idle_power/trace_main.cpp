#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static double plusarg_ns(VerilatedContext* context, const char* name) {
  std::string match = context->commandArgsPlusMatch(name);
  if (match.empty()) {
    return -1.0;
  }
  return std::atof(match.c_str() + std::string(name).size() + 1);
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vpower_bench> bench{new Vpower_bench{context.get(), ""}};

  // TRACE WINDOW
  // Times are in ps, the precision of the bench. The file is opened at the
  // window's first time slot, so its first dump holds every value.
  double from_ns = plusarg_ns(context.get(), "trace_from_ns=");
  double to_ns = plusarg_ns(context.get(), "trace_to_ns=");
  std::string file = context->commandArgsPlusMatch("trace_file=");
  bool tracing = from_ns >= 0.0 && to_ns > from_ns && !file.empty();
  uint64_t from = static_cast<uint64_t>(from_ns * 1000.0 + 0.5);
  uint64_t to = static_cast<uint64_t>(to_ns * 1000.0 + 0.5);
  VerilatedVcdC vcd;
  bool open = false;
  bool done = false;

  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
    if (tracing && !done && now >= from) {
      if (!open) {
        bench->trace(&vcd, 99);
        vcd.open(file.c_str() + std::string("+trace_file=").size());
        open = true;
      }
      vcd.dump(now);
      if (now >= to) {
        vcd.close();
        done = true;
      }
    }
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  std::printf("TRACE end_ns %.3f\n", context->time() / 1000.0);
  if (tracing && !done) {
    std::printf("TRACE window %.3f to %.3f ns not reached\n", from_ns, to_ns);
    return 1;
  }
  return 0;
}
