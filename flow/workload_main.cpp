// Gate-level workload run that records toggle activity over a window of simulated time
//
// +window_from_ps=S +window_to_ps=E +saif=PREFIX writes PREFIX_start.saif and PREFIX_window.saif.
// Verilator's SAIF writer counts a bit that is 1 when the file opens as one toggle and reports the
// duration from time 0, so the window file alone is not the window's activity. The start file is
// opened and closed at S, so its toggle count of each bit is the bit's value at S, and
// scripts/saif_activity.py subtracts it. Events at S fall before the window, events at E inside it.
#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static bool plusarg(VerilatedContext* context, const char* name, std::string& value) {
  const std::string prefix = std::string{name} + "=";
  const std::string match = context->commandArgsPlusMatch(prefix.c_str());
  if (match.empty()) return false;
  value = match.substr(prefix.size() + 1);
  return true;
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);

  std::string from_text, to_text, prefix;
  const bool record = plusarg(context.get(), "saif", prefix);
  uint64_t from = 0, to = 0;
  if (record) {
    if (!plusarg(context.get(), "window_from_ps", from_text) || !plusarg(context.get(), "window_to_ps", to_text)) {
      std::fprintf(stderr, "workload: +saif needs +window_from_ps and +window_to_ps\n");
      return 2;
    }
    from = std::strtoull(from_text.c_str(), nullptr, 10);
    to = std::strtoull(to_text.c_str(), nullptr, 10);
    if (to <= from) {
      std::fprintf(stderr, "workload: empty window %s to %s ps\n", from_text.c_str(), to_text.c_str());
      return 2;
    }
    context->traceEverOn(true);
  }

  const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};
  std::unique_ptr<VerilatedSaifC> start, window;
  if (record) {
    start.reset(new VerilatedSaifC);
    window.reset(new VerilatedSaifC);
    top->trace(start.get(), 99);
    top->trace(window.get(), 99);
  }

  // Event loop of the timing scheduler
  bool opened = false;
  bool closed = false;
  uint64_t last_dump = 0;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (opened && !closed && now > from && now <= to) {
      window->dump(now);
      last_dump = now;
    }
    if (!top->eventsPending()) break;
    const uint64_t next = top->nextTimeSlot();

    // Every event up to S has been evaluated, so the present values are those at S
    if (record && !opened && next > from) {
      start->open((prefix + "_start.saif").c_str());
      start->dump(from);
      start->close();
      window->open((prefix + "_window.saif").c_str());
      window->dump(from);
      last_dump = from;
      opened = true;
    }
    if (opened && !closed && next > to) {
      if (last_dump < to) window->dump(to);
      window->close();
      closed = true;
    }
    context->time(next);
  }
  top->final();

  if (record && !closed) {
    std::fprintf(stderr, "workload: the run ended at %llu ps, before the window closed at %llu ps\n",
                 static_cast<unsigned long long>(context->time()), static_cast<unsigned long long>(to));
    return 3;
  }
  return 0;
}
