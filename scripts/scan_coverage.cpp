// bit-parallel stuck-at fault simulation of one capture cycle, three-valued
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <thread>
#include <vector>

namespace {

enum Op : int32_t { CONST0 = 0, CONST1 = 1, NOT = 2, AND = 3, OR = 4, XOR = 5, MUX = 6, INPUT = 100 };
enum Source : int32_t { RANDOM = 0, UNKNOWN = 1, LOW = 2, HIGH = 3 };

// a known bit has k set; an unknown bit keeps v at 0
struct Value {
  uint64_t v, k;
  bool operator==(const Value& other) const { return v == other.v && k == other.k; }
  bool operator!=(const Value& other) const { return !(*this == other); }
};

struct Circuit {
  int32_t nets = 0;
  std::vector<int32_t> program_start, code;
  std::vector<int32_t> node_program, node_output, node_input_start, node_inputs, node_level;
  std::vector<int32_t> source_net, source_kind;
  std::vector<uint64_t> source_seed;
  std::vector<int32_t> observed;
  std::vector<int32_t> fault_kind, fault_value, fault_site;
  std::vector<int32_t> branch_start, branch_node, branch_slot;
  std::vector<int32_t> fanout_start, fanout;
  std::vector<uint8_t> is_observed;
  int32_t levels = 0;
};

uint64_t splitmix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ULL;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ULL;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebULL;
  return x ^ (x >> 31);
}

template <typename T>
void read_array(FILE* file, std::vector<T>& out) {
  int64_t count = 0;
  if (fread(&count, sizeof count, 1, file) != 1 || count < 0) {
    fprintf(stderr, "scan_coverage_core: truncated circuit file\n");
    exit(2);
  }
  out.resize(count);
  if (count && fread(out.data(), sizeof(T), count, file) != static_cast<size_t>(count)) {
    fprintf(stderr, "scan_coverage_core: truncated circuit file\n");
    exit(2);
  }
}

Value evaluate(const Circuit& circuit, int32_t node, const Value* inputs) {
  Value stack[64];
  int depth = 0;
  for (int32_t pc = circuit.program_start[circuit.node_program[node]];
       pc < circuit.program_start[circuit.node_program[node] + 1]; ++pc) {
    int32_t op = circuit.code[pc];
    if (op >= INPUT) {
      stack[depth++] = inputs[op - INPUT];
      continue;
    }
    switch (op) {
      case CONST0: stack[depth++] = {0, ~0ULL}; break;
      case CONST1: stack[depth++] = {~0ULL, ~0ULL}; break;
      case NOT: stack[depth - 1].v = ~stack[depth - 1].v & stack[depth - 1].k; break;
      case AND: {
        Value b = stack[--depth], a = stack[depth - 1];
        uint64_t k = (a.k & b.k) | (a.k & ~a.v) | (b.k & ~b.v);
        stack[depth - 1] = {a.v & b.v & k, k};
        break;
      }
      case OR: {
        Value b = stack[--depth], a = stack[depth - 1];
        uint64_t k = (a.k & b.k) | a.v | b.v;
        stack[depth - 1] = {(a.v | b.v) & k, k};
        break;
      }
      case XOR: {
        Value b = stack[--depth], a = stack[depth - 1];
        uint64_t k = a.k & b.k;
        stack[depth - 1] = {(a.v ^ b.v) & k, k};
        break;
      }
      case MUX: {
        // select, then the value for 1, then the value for 0; equal known data stays known under an unknown select
        Value low = stack[--depth], high = stack[--depth], select = stack[depth - 1];
        uint64_t k = (select.k & select.v & high.k) | (select.k & ~select.v & low.k) |
                     (high.k & low.k & ~(high.v ^ low.v));
        uint64_t v = ((select.v & high.v) | (~select.v & select.k & low.v) | (high.v & low.v)) & k;
        stack[depth - 1] = {v, k};
        break;
      }
      default:
        fprintf(stderr, "scan_coverage_core: bad opcode %d\n", op);
        exit(2);
    }
  }
  return stack[0];
}

struct Worker {
  const Circuit& circuit;
  const std::vector<Value>& good;
  std::vector<Value> faulty;
  std::vector<uint32_t> net_stamp, node_stamp;
  std::vector<std::vector<int32_t>> buckets;
  uint32_t stamp = 0;

  Worker(const Circuit& c, const std::vector<Value>& g)
      : circuit(c), good(g), faulty(c.nets), net_stamp(c.nets, 0), node_stamp(c.node_program.size(), 0),
        buckets(c.levels + 1) {}

  Value value(int32_t net) const { return net_stamp[net] == stamp ? faulty[net] : good[net]; }

  Value evaluate_node(int32_t node, int32_t forced_slot, Value forced) {
    Value inputs[64];
    int32_t start = circuit.node_input_start[node], end = circuit.node_input_start[node + 1];
    for (int32_t slot = 0; slot < end - start; ++slot)
      inputs[slot] = slot == forced_slot ? forced : value(circuit.node_inputs[start + slot]);
    return evaluate(circuit, node, inputs);
  }

  void schedule(int32_t net, int32_t& lowest) {
    for (int32_t index = circuit.fanout_start[net]; index < circuit.fanout_start[net + 1]; ++index) {
      int32_t node = circuit.fanout[index];
      if (node_stamp[node] == stamp) continue;
      node_stamp[node] = stamp;
      buckets[circuit.node_level[node]].push_back(node);
      lowest = std::min(lowest, circuit.node_level[node]);
    }
  }

  // sets a net's faulty value; true when an observed net differs where both machines are known
  bool assign(int32_t net, Value value, int32_t& lowest) {
    const Value& reference = good[net];
    if (value == reference) return false;
    net_stamp[net] = stamp;
    faulty[net] = value;
    if (circuit.is_observed[net] && (reference.k & value.k & (reference.v ^ value.v))) return true;
    schedule(net, lowest);
    return false;
  }

  bool simulate(int32_t fault) {
    ++stamp;
    int32_t lowest = circuit.levels + 1;
    bool detected = false;
    uint64_t stuck = circuit.fault_value[fault] ? ~0ULL : 0;
    int32_t site = circuit.fault_site[fault];
    if (circuit.fault_kind[fault] == 0) {
      const Value& reference = good[site];
      if (!(reference.k & (reference.v ^ stuck))) return false;
      detected = assign(site, {stuck & reference.k, reference.k}, lowest);
    } else {
      for (int32_t index = circuit.branch_start[site]; index < circuit.branch_start[site + 1] && !detected;
           ++index) {
        int32_t node = circuit.branch_node[index], slot = circuit.branch_slot[index];
        const Value& reference = good[circuit.node_inputs[circuit.node_input_start[node] + slot]];
        if (!(reference.k & (reference.v ^ stuck))) continue;
        node_stamp[node] = stamp;
        Value result = evaluate_node(node, slot, {stuck & reference.k, reference.k});
        detected = assign(circuit.node_output[node], result, lowest);
      }
    }

    // branch nodes keep their stamp, so reconvergence cannot evaluate them again without the fault
    for (int32_t level = lowest; level <= circuit.levels; ++level) {
      auto& bucket = buckets[level];
      for (size_t index = 0; index < bucket.size() && !detected; ++index) {
        int32_t node = bucket[index];
        detected = assign(circuit.node_output[node], evaluate_node(node, -1, {}), lowest);
      }
      if (detected) {
        for (int32_t rest = level; rest <= circuit.levels; ++rest) buckets[rest].clear();
        break;
      }
      bucket.clear();
    }
    return detected;
  }
};

}  // namespace

int main(int argc, char** argv) {
  if (argc != 6) {
    fprintf(stderr, "usage: scan_coverage_core CIRCUIT RESULT BLOCKS THREADS SEED\n");
    return 2;
  }
  int32_t blocks = atoi(argv[3]), threads = atoi(argv[4]);
  uint64_t seed = strtoull(argv[5], nullptr, 0);
  if (blocks < 1 || threads < 1 || threads > 64) {
    fprintf(stderr, "scan_coverage_core: bad block or thread count\n");
    return 2;
  }

  Circuit circuit;
  FILE* file = fopen(argv[1], "rb");
  if (!file) {
    perror(argv[1]);
    return 2;
  }
  std::vector<int32_t> header;
  read_array(file, header);
  circuit.nets = header.at(0);
  read_array(file, circuit.program_start);
  read_array(file, circuit.code);
  read_array(file, circuit.node_program);
  read_array(file, circuit.node_output);
  read_array(file, circuit.node_input_start);
  read_array(file, circuit.node_inputs);
  read_array(file, circuit.node_level);
  read_array(file, circuit.source_net);
  read_array(file, circuit.source_kind);
  read_array(file, circuit.source_seed);
  read_array(file, circuit.observed);
  read_array(file, circuit.fault_kind);
  read_array(file, circuit.fault_value);
  read_array(file, circuit.fault_site);
  read_array(file, circuit.branch_start);
  read_array(file, circuit.branch_node);
  read_array(file, circuit.branch_slot);
  fclose(file);

  size_t nodes = circuit.node_program.size();
  for (size_t node = 0; node < nodes; ++node) {
    circuit.levels = std::max(circuit.levels, circuit.node_level[node]);
    if (circuit.node_input_start[node + 1] - circuit.node_input_start[node] > 64) {
      fprintf(stderr, "scan_coverage_core: node %zu has more than 64 inputs\n", node);
      return 2;
    }
  }
  circuit.fanout_start.assign(circuit.nets + 1, 0);
  for (int32_t net : circuit.node_inputs) ++circuit.fanout_start[net + 1];
  for (int32_t net = 0; net < circuit.nets; ++net) circuit.fanout_start[net + 1] += circuit.fanout_start[net];
  circuit.fanout.resize(circuit.node_inputs.size());
  std::vector<int32_t> fill(circuit.fanout_start.begin(), circuit.fanout_start.end() - 1);
  for (size_t node = 0; node < nodes; ++node)
    for (int32_t index = circuit.node_input_start[node]; index < circuit.node_input_start[node + 1]; ++index)
      circuit.fanout[fill[circuit.node_inputs[index]]++] = static_cast<int32_t>(node);
  circuit.is_observed.assign(circuit.nets, 0);
  for (int32_t net : circuit.observed) circuit.is_observed[net] = 1;

  size_t faults = circuit.fault_kind.size();
  std::vector<int32_t> first_block(faults, -1);
  std::vector<int32_t> pending(faults);
  for (size_t fault = 0; fault < faults; ++fault) pending[fault] = static_cast<int32_t>(fault);

  std::vector<Value> good(circuit.nets);
  std::vector<Worker> workers;
  workers.reserve(threads);
  for (int32_t thread = 0; thread < threads; ++thread) workers.emplace_back(circuit, good);

  FILE* result = fopen(argv[2], "w");
  if (!result) {
    perror(argv[2]);
    return 2;
  }
  for (int32_t block = 0; block < blocks && !pending.empty(); ++block) {
    // good machine
    std::fill(good.begin(), good.end(), Value{0, 0});
    for (size_t source = 0; source < circuit.source_net.size(); ++source) {
      Value& value = good[circuit.source_net[source]];
      switch (circuit.source_kind[source]) {
        case RANDOM:
          value = {splitmix(circuit.source_seed[source] ^ splitmix(seed + static_cast<uint64_t>(block))), ~0ULL};
          break;
        case UNKNOWN: value = {0, 0}; break;
        case LOW: value = {0, ~0ULL}; break;
        case HIGH: value = {~0ULL, ~0ULL}; break;
      }
    }
    for (size_t node = 0; node < nodes; ++node) {
      Value inputs[64];
      int32_t start = circuit.node_input_start[node], end = circuit.node_input_start[node + 1];
      for (int32_t slot = 0; slot < end - start; ++slot) inputs[slot] = good[circuit.node_inputs[start + slot]];
      good[circuit.node_output[node]] = evaluate(circuit, static_cast<int32_t>(node), inputs);
    }

    std::vector<std::thread> pool;
    for (int32_t thread = 0; thread < threads; ++thread)
      pool.emplace_back([&, thread] {
        for (size_t index = thread; index < pending.size(); index += threads)
          if (workers[thread].simulate(pending[index])) first_block[pending[index]] = block;
      });
    for (auto& worker : pool) worker.join();

    size_t before = pending.size();
    pending.erase(std::remove_if(pending.begin(), pending.end(), [&](int32_t fault) { return first_block[fault] >= 0; }),
                  pending.end());
    fprintf(result, "block %d %zu\n", block, before - pending.size());
  }
  for (size_t fault = 0; fault < faults; ++fault) fprintf(result, "%d\n", first_block[fault]);
  fclose(result);
  return 0;
}
