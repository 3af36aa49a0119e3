#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <string>
#include <vector>

using Word = uint64_t;

// OPCODES
// An op of 0 or more pushes that input of the gate.
enum { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_ZERO = -5, OP_ONE = -6 };

struct Gate {
  int output;
  int level;
  std::vector<int> inputs;
  std::vector<int> program;
};

struct Fault {
  int gate;
  int pin;  // -1 for the output
  int value;
};

static std::vector<Gate> gates;
static std::vector<std::vector<int>> readers;
static std::vector<char> observed;
static std::vector<Word> good_one, good_zero, bad_one, bad_zero;
static std::vector<int> stamp;

static void fail(const std::string &message) {
  std::cerr << "stuck_at_sim: " << message << "\n";
  std::exit(2);
}

static void evaluate(const Gate &gate, bool faulty, int forced_pin, int forced_value, Word &one, Word &zero) {
  Word stack_one[32], stack_zero[32];
  int top = 0;
  for (int op : gate.program) {
    if (op >= 0) {
      int signal = gate.inputs[op];
      Word a1, a0;
      if (op == forced_pin) {
        a1 = forced_value ? ~Word(0) : 0;
        a0 = ~a1;
      } else if (faulty && stamp[signal]) {
        a1 = bad_one[signal];
        a0 = bad_zero[signal];
      } else {
        a1 = good_one[signal];
        a0 = good_zero[signal];
      }
      stack_one[top] = a1;
      stack_zero[top++] = a0;
      continue;
    }
    if (op == OP_ZERO || op == OP_ONE) {
      stack_one[top] = op == OP_ONE ? ~Word(0) : 0;
      stack_zero[top] = ~stack_one[top];
      top++;
      continue;
    }
    if (op == OP_NOT) {
      Word swap = stack_one[top - 1];
      stack_one[top - 1] = stack_zero[top - 1];
      stack_zero[top - 1] = swap;
      continue;
    }
    Word b1 = stack_one[--top], b0 = stack_zero[top];
    Word a1 = stack_one[--top], a0 = stack_zero[top];
    if (op == OP_AND) {
      stack_one[top] = a1 & b1;
      stack_zero[top] = a0 | b0;
    } else if (op == OP_OR) {
      stack_one[top] = a1 | b1;
      stack_zero[top] = a0 & b0;
    } else {
      stack_one[top] = (a1 & b0) | (a0 & b1);
      stack_zero[top] = (a1 & b1) | (a0 & b0);
    }
    top++;
  }
  one = stack_one[0];
  zero = stack_zero[0];
}

int main(int argc, char **argv) {
  if (argc != 4) fail("usage: stuck_at_sim CIRCUIT PATTERNS RESULT");
  std::ifstream circuit(argv[1]);
  if (!circuit) fail(std::string("cannot read ") + argv[1]);
  std::string key;
  int signals, gate_count, input_count, observe_count, fault_count;

  // CIRCUIT
  circuit >> key >> signals;
  if (key != "signals") fail("circuit: no signal count");
  circuit >> key >> gate_count;
  if (key != "gates") fail("circuit: no gate count");
  gates.resize(gate_count);
  int max_level = 0;
  for (Gate &gate : gates) {
    int count;
    circuit >> gate.output >> gate.level >> count;
    gate.inputs.resize(count);
    for (int &input : gate.inputs) circuit >> input;
    circuit >> count;
    gate.program.resize(count);
    for (int &op : gate.program) circuit >> op;
    if (!circuit || gate.output < 0 || gate.output >= signals) fail("circuit: unreadable gate");
    if (gate.level > max_level) max_level = gate.level;
  }
  std::vector<int> inputs;
  circuit >> key >> input_count;
  if (key != "inputs") fail("circuit: no input list");
  inputs.resize(input_count);
  for (int &input : inputs) circuit >> input;
  observed.assign(signals, 0);
  circuit >> key >> observe_count;
  if (key != "observe") fail("circuit: no observed list");
  for (int index = 0; index < observe_count; index++) {
    int signal;
    circuit >> signal;
    observed[signal] = 1;
  }
  std::vector<Fault> faults;
  circuit >> key >> fault_count;
  if (key != "faults") fail("circuit: no fault list");
  faults.resize(fault_count);
  for (Fault &fault : faults) circuit >> fault.gate >> fault.pin >> fault.value;
  if (!circuit) fail("circuit: file ends early");

  readers.assign(signals, {});
  for (int index = 0; index < gate_count; index++)
    for (int input : gates[index].inputs) readers[input].push_back(index);

  // PATTERNS
  // One line per word: the valid mask, then one and zero of every input.
  std::ifstream patterns(argv[2]);
  if (!patterns) fail(std::string("cannot read ") + argv[2]);
  int words;
  patterns >> key >> words;
  if (key != "words") fail("patterns: no word count");

  good_one.assign(signals, 0);
  good_zero.assign(signals, 0);
  bad_one.assign(signals, 0);
  bad_zero.assign(signals, 0);
  stamp.assign(signals, 0);
  std::vector<int> first_word(fault_count, -1);
  std::vector<char> maybe(fault_count, 0), site_known(fault_count, 0), excited(fault_count, 0);
  std::vector<std::vector<int>> buckets(max_level + 1);
  std::vector<char> queued(gate_count, 0);
  std::vector<int> touched;
  std::ofstream good_file(std::string(argv[3]) + ".good");

  for (int word = 0; word < words; word++) {
    Word valid;
    patterns >> std::hex >> valid;
    for (int input : inputs) patterns >> good_one[input] >> good_zero[input];
    patterns >> std::dec;
    if (!patterns) fail("patterns: file ends early in word " + std::to_string(word));

    // GOOD MACHINE
    for (const Gate &gate : gates) evaluate(gate, false, -1, 0, good_one[gate.output], good_zero[gate.output]);
    good_file << std::hex;
    for (int signal = 0; signal < signals; signal++)
      if (observed[signal]) good_file << signal << " " << good_one[signal] << " " << good_zero[signal] << "\n";
    good_file << std::dec;

    // FAULTY MACHINES
    for (int index = 0; index < fault_count; index++) {
      if (first_word[index] >= 0) continue;
      const Fault &fault = faults[index];
      const Gate &site = gates[fault.gate];
      int site_signal = fault.pin < 0 ? site.output : site.inputs[fault.pin];
      if ((good_one[site_signal] | good_zero[site_signal]) & valid) site_known[index] = 1;
      if ((fault.value ? good_zero[site_signal] : good_one[site_signal]) & valid) excited[index] = 1;

      Word one, zero;
      if (fault.pin < 0) {
        one = fault.value ? ~Word(0) : 0;
        zero = ~one;
      } else {
        evaluate(site, false, fault.pin, fault.value, one, zero);
      }
      if (((one ^ good_one[site.output]) | (zero ^ good_zero[site.output])) == 0) continue;

      Word detected = 0, possible = 0;
      int pending = 0;
      auto update = [&](int signal, Word new_one, Word new_zero) {
        stamp[signal] = 1;
        touched.push_back(signal);
        bad_one[signal] = new_one;
        bad_zero[signal] = new_zero;
        if (observed[signal]) {
          detected |= ((good_one[signal] & new_zero) | (good_zero[signal] & new_one)) & valid;
          possible |= ((good_one[signal] | good_zero[signal]) ^ (new_one | new_zero)) & valid;
        }
        for (int reader : readers[signal])
          if (!queued[reader]) {
            queued[reader] = 1;
            buckets[gates[reader].level].push_back(reader);
            pending++;
          }
      };
      update(site.output, one, zero);
      for (int level = site.level + 1; level <= max_level && pending > 0 && !detected; level++) {
        std::vector<int> &bucket = buckets[level];
        for (size_t position = 0; position < bucket.size(); position++) {
          int gate_index = bucket[position];
          queued[gate_index] = 0;
          pending--;
          if (detected) continue;
          const Gate &gate = gates[gate_index];
          evaluate(gate, true, -1, 0, one, zero);
          if (((one ^ good_one[gate.output]) | (zero ^ good_zero[gate.output])) != 0) update(gate.output, one, zero);
        }
        bucket.clear();
      }
      if (pending > 0)
        for (std::vector<int> &bucket : buckets) {
          for (int gate_index : bucket) queued[gate_index] = 0;
          bucket.clear();
        }
      for (int signal : touched) stamp[signal] = 0;
      touched.clear();
      if (detected) first_word[index] = word;
      if (possible) maybe[index] = 1;
    }
  }

  // RESULT
  std::ofstream result(argv[3]);
  for (int index = 0; index < fault_count; index++)
    result << first_word[index] << " " << int(maybe[index]) << " " << int(site_known[index]) << " "
           << int(excited[index]) << "\n";
  if (!result) fail(std::string("cannot write ") + argv[3]);
  return 0;
}
