// Verilator main of the gate-level workload run: the bench runs as with --binary, and the
// netlist's activity is dumped only inside the windows given as +window=FROM_NS,TO_NS,FILE
// (ascending). The netlist is a library model of its own (--lib-create), traced from here,
// because tracing the bench and the netlist as one model stops Verilator 5.046 in V3Localize.

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vscorpius_ce.h"
#include "Vscorpius_ce_tb.h"

// The library's create function hands over its model before the model's first evaluation,
// which is when the model must be given its trace.
static std::unique_ptr<VerilatedVcdC> trace;
static int design_models = 0;

void power_register_model(Vscorpius_ce *model) {
  design_models++;
  if (design_models == 1) {
    trace.reset(new VerilatedVcdC);
    model->trace(trace.get(), 99);
  }
}

struct Window {
  uint64_t from;
  uint64_t to;
  std::string file;
};

int main(int argc, char **argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  Verilated::traceEverOn(true);
  const std::unique_ptr<Vscorpius_ce_tb> top{new Vscorpius_ce_tb{context.get(), "TOP"}};

  // window bounds in simulation time units
  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::vector<Window> windows;
  for (int n = 1; n < argc; n++) {
    if (std::strncmp(argv[n], "+window=", 8) != 0) continue;
    double from_ns = 0;
    double to_ns = 0;
    char file[4096];
    if (std::sscanf(argv[n] + 8, "%lf,%lf,%4095s", &from_ns, &to_ns, file) != 3 || to_ns <= from_ns) {
      std::fprintf(stderr, "power main: window argument not understood: %s\n", argv[n]);
      return 2;
    }
    windows.push_back({static_cast<uint64_t>(std::llround(from_ns * units_per_ns)),
                       static_cast<uint64_t>(std::llround(to_ns * units_per_ns)), file});
  }

  size_t next = 0;
  bool open = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (!open && next < windows.size() && now >= windows[next].from) {
      if (design_models != 1) {
        std::fprintf(stderr, "power main: %d netlist models registered, expected one\n", design_models);
        return 3;
      }
      trace->open(windows[next].file.c_str());
      open = true;
      std::printf("power main: window %zu open at %.3f ns\n", next, now / units_per_ns);
    }
    if (open) trace->dump(now);
    if (open && now >= windows[next].to) {
      trace->close();
      open = false;
      std::printf("power main: window %zu closed at %.3f ns\n", next, now / units_per_ns);
      next++;
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  if (open) {
    trace->close();
    trace.reset();
    std::fprintf(stderr, "power main: the run ended inside window %zu\n", next);
    return 3;
  }
  trace.reset();
  if (next != windows.size()) {
    std::fprintf(stderr, "power main: the run ended before window %zu\n", next);
    return 3;
  }
  if (!context->gotFinish()) {
    std::fprintf(stderr, "power main: the run stopped without $finish\n");
    return 3;
  }
  return 0;
}
