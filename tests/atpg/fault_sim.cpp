// Parallel-pattern stuck-at fault simulator
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace {

enum Kind { FREE = 0, ZERO = 1, ONE = 2, MODE = 3, UNKNOWN = 4, STATE = 5 };
enum Op { CONST0 = 100, CONST1 = 101, NOT = 102, AND = 103, OR = 104, XOR = 105 };

// three values in two planes: a bit of one set means 1, of zero set means 0, neither means X
struct Value {
  uint64_t one;
  uint64_t zero;
};

inline bool same(const Value& a, const Value& b) { return a.one == b.one && a.zero == b.zero; }

struct Fault {
  int signal;
  int node;
  int slot;
  int value;
  bool edge;
};

struct Model {
  int signals = 0;
  std::vector<std::vector<int>> programs;
  std::vector<int> node_program, node_output, node_first, node_count;
  std::vector<int> node_inputs;
  std::vector<int> input_signal, input_kind;
  std::vector<int> observed_signal;
  std::vector<int> observed_of;  // per signal, -1 if not observed
  std::vector<int> fanout_first, fanout_nodes;
  std::vector<Fault> faults;
};

void fail(const std::string& message) {
  std::fprintf(stderr, "fault_sim: %s\n", message.c_str());
  std::exit(1);
}

Model read_model(const std::string& path) {
  std::ifstream source(path);
  if (!source) fail("cannot open " + path);
  Model model;
  std::string tag;
  int programs, nodes, inputs, observed, faults;
  source >> tag >> model.signals >> programs >> nodes >> inputs >> observed >> faults;
  if (tag != "atpg_model") fail(path + " is not a model");
  for (int index = 0; index < programs; index++) {
    int count;
    source >> tag >> count;
    if (tag != "p") fail("program expected");
    std::vector<int> operations(count);
    for (int& operation : operations) source >> operation;
    model.programs.push_back(operations);
  }
  for (int index = 0; index < nodes; index++) {
    int program, output, count;
    source >> tag >> program >> output >> count;
    if (tag != "n") fail("node expected");
    model.node_program.push_back(program);
    model.node_output.push_back(output);
    model.node_first.push_back(model.node_inputs.size());
    model.node_count.push_back(count);
    for (int slot = 0; slot < count; slot++) {
      int signal;
      source >> signal;
      model.node_inputs.push_back(signal);
    }
  }
  for (int index = 0; index < inputs; index++) {
    int signal, kind;
    source >> tag >> signal >> kind;
    if (tag != "i") fail("input expected");
    model.input_signal.push_back(signal);
    model.input_kind.push_back(kind);
  }
  model.observed_of.assign(model.signals, -1);
  for (int index = 0; index < observed; index++) {
    int signal;
    source >> tag >> signal;
    if (tag != "o") fail("observed point expected");
    model.observed_signal.push_back(signal);
    model.observed_of[signal] = index;
  }
  for (int index = 0; index < faults; index++) {
    Fault fault;
    int edge;
    source >> tag >> fault.signal >> fault.node >> fault.slot >> fault.value >> edge;
    if (tag != "f") fail("fault expected");
    fault.edge = edge != 0;
    model.faults.push_back(fault);
  }
  if (!source) fail("model truncated");

  // readers of every signal, each node once
  std::vector<std::vector<int>> readers(model.signals);
  for (int node = 0; node < nodes; node++)
    for (int slot = 0; slot < model.node_count[node]; slot++) {
      auto& list = readers[model.node_inputs[model.node_first[node] + slot]];
      if (list.empty() || list.back() != node) list.push_back(node);
    }
  model.fanout_first.assign(model.signals + 1, 0);
  for (int signal = 0; signal < model.signals; signal++) {
    model.fanout_first[signal] = model.fanout_nodes.size();
    model.fanout_nodes.insert(model.fanout_nodes.end(), readers[signal].begin(), readers[signal].end());
  }
  model.fanout_first[model.signals] = model.fanout_nodes.size();
  return model;
}

inline Value evaluate(const std::vector<int>& program, const Value* inputs) {
  Value stack[32];
  int top = 0;
  for (int operation : program) {
    switch (operation) {
      case CONST0: stack[top++] = {0, ~0ull}; break;
      case CONST1: stack[top++] = {~0ull, 0}; break;
      case NOT: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
      case AND: top--; stack[top - 1] = {stack[top - 1].one & stack[top].one, stack[top - 1].zero | stack[top].zero}; break;
      case OR: top--; stack[top - 1] = {stack[top - 1].one | stack[top].one, stack[top - 1].zero & stack[top].zero}; break;
      case XOR: {
        top--;
        Value a = stack[top - 1], b = stack[top];
        stack[top - 1] = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        break;
      }
      default: stack[top++] = inputs[operation];
    }
  }
  return stack[0];
}

// patterns: one bit per model input, packed with the lowest input in the lowest bit of the first byte
struct Patterns {
  int inputs = 0;
  std::vector<std::vector<uint8_t>> rows;

  int bit(int pattern, int input) const { return (rows[pattern][input >> 3] >> (input & 7)) & 1; }
};

Patterns read_patterns(const std::string& path, int inputs) {
  std::ifstream source(path, std::ios::binary);
  if (!source) fail("cannot open " + path);
  char magic[8];
  uint32_t count, width;
  source.read(magic, 8);
  source.read(reinterpret_cast<char*>(&count), 4);
  source.read(reinterpret_cast<char*>(&width), 4);
  if (std::memcmp(magic, "ATPGPAT1", 8) != 0 || static_cast<int>(width) != inputs) fail(path + ": not a pattern file of this model");
  Patterns patterns;
  patterns.inputs = inputs;
  patterns.rows.assign(count, std::vector<uint8_t>((inputs + 7) / 8));
  for (auto& row : patterns.rows) source.read(reinterpret_cast<char*>(row.data()), row.size());
  if (!source) fail(path + " truncated");
  return patterns;
}

void write_patterns(const std::string& path, const Patterns& patterns) {
  std::ofstream out(path, std::ios::binary);
  uint32_t count = patterns.rows.size(), width = patterns.inputs;
  out.write("ATPGPAT1", 8);
  out.write(reinterpret_cast<const char*>(&count), 4);
  out.write(reinterpret_cast<const char*>(&width), 4);
  for (const auto& row : patterns.rows) out.write(reinterpret_cast<const char*>(row.data()), row.size());
}

class Simulator {
 public:
  Simulator(const Model& model, int threads) : model_(model), threads_(threads), good_(model.signals) {
    detected_.assign(model.faults.size(), 0);
    for (int thread = 0; thread < threads; thread++) workers_.emplace_back(model);
  }

  // good machine for up to 64 patterns from index first
  void simulate_good(const Patterns& patterns, int first, int count) {
    valid_ = count >= 64 ? ~0ull : ((1ull << count) - 1);
    for (size_t input = 0; input < model_.input_signal.size(); input++) {
      int kind = model_.input_kind[input];
      Value value{0, 0};
      if (kind == ZERO) value = {0, ~0ull};
      if (kind == ONE) value = {~0ull, 0};
      if (kind == FREE || kind == STATE || kind == MODE) {
        uint64_t bits = 0;
        for (int pattern = 0; pattern < count; pattern++) bits |= static_cast<uint64_t>(patterns.bit(first + pattern, input)) << pattern;
        value = {bits, ~bits};
      }
      good_[model_.input_signal[input]] = value;
    }
    std::vector<Value> inputs(64);
    for (size_t node = 0; node < model_.node_output.size(); node++) {
      for (int slot = 0; slot < model_.node_count[node]; slot++) inputs[slot] = good_[model_.node_inputs[model_.node_first[node] + slot]];
      good_[model_.node_output[node]] = evaluate(model_.programs[model_.node_program[node]], inputs.data());
    }
  }

  // detection mask of one fault on the current good machine
  uint64_t propagate(int fault_index, int worker, std::vector<uint64_t>* per_observed = nullptr) {
    return workers_[worker].run(model_.faults[fault_index], good_, valid_, per_observed);
  }

  // fault simulation of the undetected faults; first detecting pattern of each, -1 if none
  std::vector<int> simulate_faults(std::vector<int>& newly) {
    std::vector<int> first(model_.faults.size(), -1);
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    for (int thread = 0; thread < threads_; thread++)
      pool.emplace_back([&, thread] {
        while (true) {
          size_t start = next.fetch_add(256);
          if (start >= model_.faults.size()) break;
          size_t stop = std::min(start + 256, model_.faults.size());
          for (size_t fault = start; fault < stop; fault++) {
            if (detected_[fault]) continue;
            uint64_t mask = propagate(fault, thread);
            if (mask) first[fault] = __builtin_ctzll(mask);
          }
        }
      });
    for (auto& thread : pool) thread.join();
    newly.clear();
    for (size_t fault = 0; fault < first.size(); fault++)
      if (first[fault] >= 0) {
        detected_[fault] = 1;
        newly.push_back(fault);
      }
    return first;
  }

  std::vector<uint8_t> detected_;
  const Model& model_;
  int threads_;
  std::vector<Value> good_;
  uint64_t valid_ = 0;

 private:
  struct Worker {
    explicit Worker(const Model& model)
        : model(model), faulty(model.signals), stamp(model.signals, 0), queued(model.node_output.size(), 0) {}

    uint64_t run(const Fault& fault, const std::vector<Value>& good, uint64_t valid, std::vector<uint64_t>* per_observed) {
      if (fault.signal < 0 && fault.slot < 0) return 0;
      current++;
      heap.clear();
      uint64_t detected = 0;
      Value forced = (fault.edge || fault.value == 0) ? Value{0, ~0ull} : Value{~0ull, 0};
      if (fault.node < 0) {
        set(fault.signal, forced, good, valid, detected, per_observed);
      } else {
        Value inputs[64];
        int node = fault.node;
        for (int slot = 0; slot < model.node_count[node]; slot++) inputs[slot] = good[model.node_inputs[model.node_first[node] + slot]];
        inputs[fault.slot] = forced;
        Value out = evaluate(model.programs[model.node_program[node]], inputs);
        set(model.node_output[node], out, good, valid, detected, per_observed);
      }
      while (!heap.empty()) {
        std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
        int node = heap.back();
        heap.pop_back();
        Value inputs[64];
        for (int slot = 0; slot < model.node_count[node]; slot++) {
          int signal = model.node_inputs[model.node_first[node] + slot];
          inputs[slot] = stamp[signal] == current ? faulty[signal] : good[signal];
        }
        // a forced stem keeps its value
        int output = model.node_output[node];
        if (stamp[output] == current) continue;
        Value out = evaluate(model.programs[model.node_program[node]], inputs);
        set(output, out, good, valid, detected, per_observed);
      }
      return detected;
    }

    void set(int signal, const Value& value, const std::vector<Value>& good, uint64_t valid, uint64_t& detected,
             std::vector<uint64_t>* per_observed) {
      const Value& reference = good[signal];
      if (((value.one ^ reference.one) | (value.zero ^ reference.zero)) & valid) {
        faulty[signal] = value;
        stamp[signal] = current;
        int observed = model.observed_of[signal];
        if (observed >= 0) {
          uint64_t mask = ((reference.one & value.zero) | (reference.zero & value.one)) & valid;
          detected |= mask;
          if (per_observed && mask) (*per_observed)[observed] |= mask;
        }
        for (int position = model.fanout_first[signal]; position < model.fanout_first[signal + 1]; position++) {
          int node = model.fanout_nodes[position];
          if (queued[node] != current) {
            queued[node] = current;
            heap.push_back(node);
            std::push_heap(heap.begin(), heap.end(), std::greater<int>());
          }
        }
      }
    }

    const Model& model;
    std::vector<Value> faulty;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> queued;
    std::vector<int> heap;
    uint32_t current = 0;
  };

  std::vector<Worker> workers_;
};

uint64_t next_random(uint64_t& state) {
  uint64_t z = (state += 0x9e3779b97f4a7c15ull);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  return z ^ (z >> 31);
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

void write_detections(const std::string& path, const std::vector<std::pair<int, int>>& detections) {
  std::ofstream out(path);
  for (const auto& [fault, pattern] : detections) out << fault << ' ' << pattern << '\n';
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) fail("usage: fault_sim MODEL THREADS");
  Model model = read_model(argv[1]);
  int threads = std::atoi(argv[2]);
  Simulator simulator(model, threads);
  int inputs = model.input_signal.size();
  std::printf("ready %d signals %zu nodes %d inputs %zu observed %zu faults\n", model.signals, model.node_output.size(), inputs,
              model.observed_signal.size(), model.faults.size());
  std::fflush(stdout);

  std::string line;
  while (std::getline(std::cin, line)) {
    std::istringstream command(line);
    std::string verb;
    command >> verb;
    auto start = std::chrono::steady_clock::now();

    // random patterns with fault dropping until the detections level off
    if (verb == "random") {
      int mode, max_words, window, minimum;
      uint64_t seed;
      std::string out_patterns, out_detections;
      command >> mode >> seed >> max_words >> window >> minimum >> out_patterns >> out_detections;
      Patterns word, kept;
      word.inputs = kept.inputs = inputs;
      word.rows.assign(64, std::vector<uint8_t>((inputs + 7) / 8, 0));
      std::vector<int> recent;
      std::vector<std::pair<int, int>> detections;
      size_t total = 0;
      int words = 0;
      for (; words < max_words; words++) {
        for (auto& row : word.rows) {
          std::fill(row.begin(), row.end(), 0);
          for (int input = 0; input < inputs; input++) {
            int kind = model.input_kind[input];
            int bit = 0;
            if (kind == FREE || kind == STATE) bit = next_random(seed) & 1;
            if (kind == MODE) bit = mode;
            row[input >> 3] |= bit << (input & 7);
          }
        }
        simulator.simulate_good(word, 0, 64);
        std::vector<int> newly;
        std::vector<int> first = simulator.simulate_faults(newly);
        // keep the patterns that detect a fault first
        std::vector<int> slot(64, -1);
        for (int fault : newly) slot[first[fault]] = 0;
        for (int pattern = 0; pattern < 64; pattern++)
          if (slot[pattern] == 0) {
            slot[pattern] = kept.rows.size();
            kept.rows.push_back(word.rows[pattern]);
          }
        for (int fault : newly) detections.emplace_back(fault, slot[first[fault]]);
        total += newly.size();
        recent.push_back(newly.size());
        int sum = 0;
        for (int index = std::max(0, static_cast<int>(recent.size()) - window); index < static_cast<int>(recent.size()); index++) sum += recent[index];
        if (words % 16 == 0 || (static_cast<int>(recent.size()) >= window && sum < minimum))
          std::fprintf(stderr, "fault_sim: random word %d, %zu new, %zu detected, %zu patterns kept, %.1f s\n", words + 1, newly.size(), total,
                       kept.rows.size(), seconds_since(start));
        if (static_cast<int>(recent.size()) >= window && sum < minimum) {
          words++;
          break;
        }
      }
      write_patterns(out_patterns, kept);
      write_detections(out_detections, detections);
      std::printf("random %d words %zu kept %zu detected %.1f s\n", words, kept.rows.size(), total, seconds_since(start));
    } else if (verb == "simulate") {
      // given patterns, with fault dropping
      std::string in_patterns, out_detections;
      command >> in_patterns >> out_detections;
      Patterns patterns = read_patterns(in_patterns, inputs);
      std::vector<std::pair<int, int>> detections;
      for (size_t first = 0; first < patterns.rows.size(); first += 64) {
        int count = std::min<size_t>(64, patterns.rows.size() - first);
        simulator.simulate_good(patterns, first, count);
        std::vector<int> newly;
        std::vector<int> pattern = simulator.simulate_faults(newly);
        for (int fault : newly) detections.emplace_back(fault, first + pattern[fault]);
      }
      write_detections(out_detections, detections);
      std::printf("simulate %zu patterns %zu detected %.1f s\n", patterns.rows.size(), detections.size(), seconds_since(start));
    } else if (verb == "good") {
      // good machine at every observed point: 0, 1 or X
      std::string in_patterns, out_values;
      command >> in_patterns >> out_values;
      Patterns patterns = read_patterns(in_patterns, inputs);
      std::ofstream out(out_values);
      std::string text(model.observed_signal.size(), 'X');
      for (size_t first = 0; first < patterns.rows.size(); first += 64) {
        int count = std::min<size_t>(64, patterns.rows.size() - first);
        simulator.simulate_good(patterns, first, count);
        for (int pattern = 0; pattern < count; pattern++) {
          for (size_t observed = 0; observed < model.observed_signal.size(); observed++) {
            const Value& value = simulator.good_[model.observed_signal[observed]];
            text[observed] = (value.one >> pattern) & 1 ? '1' : ((value.zero >> pattern) & 1 ? '0' : 'X');
          }
          out << text << '\n';
        }
      }
      std::printf("good %zu patterns\n", patterns.rows.size());
    } else if (verb == "faulty") {
      // observed points where one fault is seen, by pattern
      int fault;
      std::string in_patterns, out_points;
      command >> fault >> in_patterns >> out_points;
      if (fault < 0 || fault >= static_cast<int>(model.faults.size())) fail("no such fault");
      Patterns patterns = read_patterns(in_patterns, inputs);
      std::ofstream out(out_points);
      size_t points = 0;
      for (size_t first = 0; first < patterns.rows.size(); first += 64) {
        int count = std::min<size_t>(64, patterns.rows.size() - first);
        simulator.simulate_good(patterns, first, count);
        std::vector<uint64_t> per_observed(model.observed_signal.size(), 0);
        simulator.propagate(fault, 0, &per_observed);
        for (int pattern = 0; pattern < count; pattern++)
          for (size_t observed = 0; observed < per_observed.size(); observed++)
            if ((per_observed[observed] >> pattern) & 1) {
              out << first + pattern << ' ' << observed << '\n';
              points++;
            }
      }
      std::printf("faulty %d %zu points\n", fault, points);
    } else if (verb == "status") {
      std::string out_status;
      command >> out_status;
      std::ofstream out(out_status);
      for (uint8_t flag : simulator.detected_) out << static_cast<int>(flag) << '\n';
      std::printf("status %zu\n", simulator.detected_.size());
    } else if (verb == "reset") {
      // undetected again, except the faults listed as out of scope
      std::string in_list;
      command >> in_list;
      std::fill(simulator.detected_.begin(), simulator.detected_.end(), 1);
      std::ifstream source(in_list);
      int fault;
      size_t count = 0;
      while (source >> fault) {
        simulator.detected_.at(fault) = 0;
        count++;
      }
      std::printf("reset %zu\n", count);
    } else if (verb == "quit") {
      break;
    } else {
      fail("unknown command " + verb);
    }
    std::fflush(stdout);
  }
  return 0;
}
