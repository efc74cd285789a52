// Process control of the upset campaign: forks, child traces and comparison
#include <cerrno>
#include <csignal>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fcntl.h>
#include <string>
#include <sys/wait.h>
#include <unistd.h>
#include <vector>

namespace {

struct Child {
  int index = 0;
  pid_t pid = 0;
  long long first_slot = 0;
  long long end_slot = 0;
  bool exited = false;
  int status = 0;
};

// Slot 0 is the first DAC slot of the window. A slot holds the 14-bit code
// with amp_enable in bit 14 and bit 15 set once the slot has been captured.
std::vector<uint16_t> trace;
std::vector<Child> children;
std::string directory;
FILE* results = nullptr;
int job_limit = 2;
int child_seconds = 120;
int running = 0;
long long compared = 0;
long long problems = 0;

// child state
bool in_child = false;
int child_index = -1;
long long child_first = 0;
long long child_end = 0;
long long child_shift = -1;

std::string trace_name(int index) { return directory + "/trace_" + std::to_string(index) + ".bin"; }

void note_exit(pid_t pid, int status) {
  for (auto& child : children)
    if (child.pid == pid && !child.exited) {
      child.exited = true;
      child.status = status;
      running--;
      return;
    }
}

void reap(bool block) {
  int status = 0;
  pid_t pid;
  while ((pid = waitpid(-1, &status, block ? 0 : WNOHANG)) > 0) {
    note_exit(pid, status);
    if (block) return;
  }
}

// The last column is the time in ps by which the child moved its flip away
// from a clock edge, -1 when it is not known.
void report(const Child& child, const char* verdict, long long first_difference, long long differences,
            int got, int expected, long long shift = -1) {
  std::fprintf(results, "%d %s %lld %lld %d %d %lld\n", child.index, verdict,
               first_difference >= 0 ? first_difference - child.first_slot : -1, differences, got, expected,
               shift);
  std::fflush(results);
}

// Compares one finished child with the upset-free trace, which must already
// reach the child's last slot.
void compare(Child& child) {
  if (WIFSIGNALED(child.status)) {
    report(child, WTERMSIG(child.status) == SIGALRM ? "timeout" : "crashed", -1, 0, WTERMSIG(child.status), 0);
    problems++;
    return;
  }
  int code = WIFEXITED(child.status) ? WEXITSTATUS(child.status) : -1;
  if (code == 3 || code == 4 || code == 6) {
    report(child, code == 3 ? "not_applied" : code == 4 ? "not_held" : "not_placed", -1, 0, code, 0);
    problems++;
    return;
  }
  std::vector<uint16_t> got(static_cast<size_t>(child.end_slot - child.first_slot));
  long long shift = -1;
  FILE* file = code == 0 ? std::fopen(trace_name(child.index).c_str(), "rb") : nullptr;
  size_t read = file ? std::fread(got.data(), sizeof(uint16_t), got.size(), file) : 0;
  if (file && std::fread(&shift, sizeof shift, 1, file) != 1) read = 0;
  if (file) std::fclose(file);
  std::remove(trace_name(child.index).c_str());
  if (code != 0 || read != got.size()) {
    report(child, "no_trace", -1, 0, code, 0);
    problems++;
    return;
  }

  long long first = -1, differences = 0, missing = 0;
  int got_value = 0, expected_value = 0;
  for (long long slot = child.first_slot; slot < child.end_slot; slot++) {
    uint16_t expected = trace[static_cast<size_t>(slot)];
    uint16_t value = got[static_cast<size_t>(slot - child.first_slot)];
    if (!(expected & 0x8000)) missing++;
    if (value != expected) {
      if (first < 0) {
        first = slot;
        got_value = value;
        expected_value = expected;
      }
      differences++;
    }
  }
  if (missing > 0) {
    report(child, "golden_gap", -1, missing, 0, 0, shift);
    problems++;
  } else {
    report(child, differences ? "changed" : "same", first, differences, got_value, expected_value, shift);
  }
  compared++;
}

void compare_ready(long long reached, bool all) {
  for (auto& child : children)
    if (child.exited && child.pid != 0 && (all || child.end_slot <= reached)) {
      compare(child);
      child.pid = 0;
    }
}

}  // namespace

extern "C" {

int campaign_open(const char* directory_name, int jobs, int seconds, long long slots) {
  directory = directory_name;
  job_limit = jobs < 1 ? 1 : jobs;
  child_seconds = seconds;
  trace.assign(static_cast<size_t>(slots), 0);
  results = std::fopen((directory + "/results.txt").c_str(), "w");
  return results != nullptr;
}

void campaign_sample(long long slot, int value) {
  if (slot < 0 || slot >= static_cast<long long>(trace.size())) return;
  trace[static_cast<size_t>(slot)] = static_cast<uint16_t>(0x8000 | (value & 0x7fff));
}

// Returns 1 in the child and 0 in the parent, -1 when fork fails.
int campaign_fork(int index, long long first_slot, long long end_slot, long long reached) {
  while (running >= job_limit) reap(true);
  reap(false);
  compare_ready(reached, false);

  std::fflush(stdout);
  std::fflush(stderr);
  pid_t pid = fork();
  if (pid < 0) return -1;
  if (pid == 0) {
    // The child's own messages would interleave with the parent's log.
    int null = open("/dev/null", O_WRONLY);
    if (null >= 0) {
      dup2(null, 1);
      dup2(null, 2);
    }
    in_child = true;
    child_index = index;
    child_first = first_slot;
    child_end = end_slot;
    alarm(static_cast<unsigned>(child_seconds));
    return 1;
  }
  Child child;
  child.index = index;
  child.pid = pid;
  child.first_slot = first_slot;
  child.end_slot = end_slot;
  children.push_back(child);
  running++;
  return 0;
}

// Child only: writes its trace and leaves without running any final block.
void campaign_child_done(int code) {
  if (!in_child) return;
  if (code == 0) {
    FILE* file = std::fopen(trace_name(child_index).c_str(), "wb");
    if (!file) _exit(5);
    size_t count = static_cast<size_t>(child_end - child_first);
    size_t written = std::fwrite(trace.data() + child_first, sizeof(uint16_t), count, file);
    if (std::fwrite(&child_shift, sizeof child_shift, 1, file) != 1) _exit(5);
    if (std::fclose(file) != 0 || written != count) _exit(5);
  }
  _exit(code);
}

void campaign_child_shift(long long shift_ps) { child_shift = shift_ps; }

void campaign_collect(long long reached) {
  reap(false);
  compare_ready(reached, false);
}

// Parent: waits for every child and compares the rest. Returns the number of
// children that gave no verdict.
int campaign_close() {
  while (running > 0) reap(true);
  compare_ready(0, true);
  if (results) std::fclose(results);
  results = nullptr;
  return static_cast<int>(problems);
}

long long campaign_compared() { return compared; }
}
