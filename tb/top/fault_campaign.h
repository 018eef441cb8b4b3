// Upset injection around a Verilated bench, one forked copy of the run per injection
#pragma once

#include "verilated.h"
#include "verilated_syms.h"

#include <fcntl.h>
#include <signal.h>
#include <sys/mman.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <array>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace fault {

// what the bench put out, in order: event words, table and register replies, frames
enum Stream : uint32_t {
    kEventWord = 1,
    kEventCommit = 2,
    kTableDone = 3,
    kTableError = 4,
    kFrameBytes = 5,
    kFrameEnd = 6,
    kCounter = 7,
    kConverged = 8,
};

inline const char* stream_name(uint32_t stream)
{
    switch (stream) {
    case kEventWord: return "event word";
    case kEventCommit: return "event commit";
    case kTableDone: return "table reply";
    case kTableError: return "table reply error bits";
    case kFrameBytes: return "transmitted frame bytes";
    case kFrameEnd: return "transmitted frame end";
    case kCounter: return "final counter";
    case kConverged: return "end of a copy equal to the fault-free run";
    default: return "unknown stream";
    }
}

struct Record {
    uint32_t stream;
    uint32_t index;    // frame or counter number, 0 elsewhere
    uint64_t value;
    bool operator==(const Record& other) const
    {
        return stream == other.stream && index == other.index && value == other.value;
    }
};

struct Variable {
    std::string scope, name, kind;
    std::set<int> constants;    // bits of one copy that synthesis ties off
    uint8_t* data = nullptr;
    size_t element_bytes = 0;
    int width = 0;
    int elements = 1;
    int copies = 1;
};

// One flop bit, or one word of a RAM (bit < 0), the word being picked at the moment
struct Site {
    int variable = 0;
    int element = 0;
    int bit = -1;
};

struct Moment {
    std::string name;
    int64_t time_ps = 0;
    std::vector<std::vector<int>> injections;    // sites flipped together; an empty one is the control
};

// What the control copy of a moment publishes at each checkpoint, for the others to compare
struct Checkpoint {
    std::atomic<int> ready;
    int64_t time;
    uint64_t state, digest, records;
};

struct Child {
    pid_t pid;
    size_t moment, injection;
};

class Campaign {
public:
    static Campaign& get()
    {
        static Campaign campaign;
        return campaign;
    }

    // ---------------------------------------------------------------- setup

    using Span = std::pair<const void*, size_t>;

    void setup(VerilatedContext& context, std::function<void()> settle, std::function<Span()> state)
    {
        if (ready_) return;
        ready_ = true;
        settle_ = std::move(settle);
        state_ = std::move(state);
        const char* list = std::getenv("FAULT_LIST");
        const char* survey = std::getenv("FAULT_SURVEY");
        const char* plan = std::getenv("FAULT_PLAN");
        if (!list && !survey && !plan) return;
        active_ = true;

        const char* kinds = std::getenv("FAULT_KINDS");
        if (!kinds) die("FAULT_KINDS is not set");
        read_kinds(kinds);
        find_variables(context);
        expand_sites();

        if (list) {
            write_list(list);
            std::printf("fault: %zu sites in %zu registers and RAMs of this bench\n", sites_.size(),
                        variables_.size());
            std::fflush(stdout);
            std::exit(0);
        }
        if (survey) survey_path_ = survey;
        if (plan) {
            read_plan(plan);
            const char* out = std::getenv("FAULT_OUT");
            if (!out) die("FAULT_OUT is not set");
            out_ = out;
            const char* jobs = std::getenv("FAULT_JOBS");
            jobs_ = jobs ? std::max(1, std::atoi(jobs)) : 4;
            const char* limit = std::getenv("FAULT_CHILD_SECONDS");
            child_seconds_ = limit ? std::atoi(limit) : 300;
            children_.reserve(static_cast<size_t>(jobs_) + 1);
            const char* interval = std::getenv("FAULT_CHECKPOINT_PS");
            checkpoint_ps_ = interval ? std::atoll(interval) : 1'000'000;
        }
    }

    bool active() const { return active_; }
    bool child() const { return child_; }

    // ---------------------------------------------------------------- run

    void record(uint32_t stream, uint64_t value, uint32_t index = 0)
    {
        records_.push_back({stream, index, value});
        for (uint64_t word : {static_cast<uint64_t>(now_), static_cast<uint64_t>(stream) << 32 | index, value})
            digest_ = (digest_ ^ word) * 0x100000001B3ull + 0x9E3779B97F4A7C15ull;
    }

    void set_time(int64_t now) { now_ = now; }

    void survey(const char* what, int64_t time_ps)
    {
        if (!survey_path_.empty() && !child_) survey_lines_.push_back(std::string(what) + " " + std::to_string(time_ps));
    }

    // called after every eval of the bench
    void step(int64_t now)
    {
        if (child_ && now >= next_checkpoint_) checkpoint(now);
        if (!active_ || child_ || moments_.empty()) return;
        if (next_moment_ < moments_.size()) {
            Moment& moment = moments_[next_moment_];
            if (!snapshot_taken_ && now >= moment.time_ps - kWriteWindowPs) take_snapshot();
            if (now >= moment.time_ps) launch(now);
        }
        reap(false);
    }

    // called from the bench's final(); a child leaves here
    void finish()
    {
        if (!active_) return;
        if (child_) {
            if (scout_) scout_->ready.store(2);
            write_child();
            std::fflush(nullptr);
            _exit(0);
        }
        if (!survey_path_.empty()) {
            std::ofstream out(survey_path_);
            for (const auto& line : survey_lines_) out << line << "\n";
        }
        if (moments_.empty()) return;
        if (next_moment_ < moments_.size())
            std::printf("fault: the run ended before moment %s at %lld ps\n", moments_[next_moment_].name.c_str(),
                        static_cast<long long>(moments_[next_moment_].time_ps));
        reap(true);
        compare_all();
    }

private:
    static constexpr int64_t kWriteWindowPs = 2'000'000;
    static constexpr int kNotHeld = 3;
    static constexpr size_t kMostFlips = 8;

    [[noreturn]] static void die(const std::string& what)
    {
        std::fprintf(stderr, "fault: %s\n", what.c_str());
        std::exit(2);
    }

    struct Kind {
        std::string kind, pattern;
        int bits = 0;
        std::set<int> constants;
    };

    // "NAME KIND SCOPE BITS CONSTANTS" lines of fault_sites.py, the scope a pattern
    // from the top of the design or * for any
    void read_kinds(const char* path)
    {
        std::ifstream in(path);
        if (!in) die(std::string("cannot read ") + path);
        std::string name, kind, pattern, bits, constants;
        while (in >> name >> kind >> pattern >> bits >> constants) {
            Kind entry;
            entry.kind = kind;
            entry.pattern = pattern;
            entry.bits = bits == "-" ? 0 : std::atoi(bits.c_str());
            if (constants != "-") {
                std::istringstream list(constants);
                std::string bit;
                while (std::getline(list, bit, ',')) entry.constants.insert(std::atoi(bit.c_str()));
            }
            kinds_[name].push_back(entry);
        }
        const char* root = std::getenv("FAULT_ROOT_SCOPE");
        root_ = root ? root : "";
    }

    // one level of a pattern matches one level of the scope, * any run of characters in it
    static bool level_matches(const char* pattern, const char* text)
    {
        if (!*pattern) return !*text;
        if (*pattern == '*') return level_matches(pattern + 1, text) || (*text && level_matches(pattern, text + 1));
        return *pattern == *text && level_matches(pattern + 1, text + 1);
    }

    bool scope_matches(const std::string& pattern, const std::string& scope) const
    {
        if (pattern == "*") return true;
        if (root_.empty() || scope.rfind(root_ + ".", 0) != 0) return false;
        std::vector<std::string> want, have;
        std::string level;
        std::istringstream a(pattern), b(scope.substr(root_.size() + 1));
        while (std::getline(a, level, '.')) want.push_back(level);
        while (std::getline(b, level, '.')) have.push_back(level);
        if (want.size() != have.size()) return false;
        for (size_t i = 0; i < want.size(); ++i)
            if (!level_matches(want[i].c_str(), have[i].c_str())) return false;
        return true;
    }

    // every public variable named in the kinds list, in every scope
    void find_variables(VerilatedContext& context)
    {
        const VerilatedScopeNameMap* scopes = context.scopeNameMap();
        if (!scopes) die("the model has no public scopes");
        for (const auto& entry : *scopes) {
            const VerilatedScope* scope = entry.second;
            if (!scope->varsp()) continue;
            for (auto& named : *scope->varsp()) {
                auto kind = kinds_.find(named.first);
                if (kind == kinds_.end() || !named.second.isPublicRW()) continue;
                const VerilatedVar& var = named.second;

                // a named entry of the protected list before the general rules
                const Kind* match = nullptr;
                for (const Kind& candidate : kind->second)
                    if (candidate.pattern != "*" && scope_matches(candidate.pattern, entry.first)) match = &candidate;
                if (!match)
                    for (const Kind& candidate : kind->second)
                        if (candidate.pattern == "*") match = &candidate;
                if (!match) continue;

                Variable v;
                v.scope = entry.first;
                v.name = named.first;
                v.kind = match->kind;
                v.constants = match->constants;
                v.data = static_cast<uint8_t*>(var.datap());
                v.width = var.entBits();
                for (const auto& range : var.unpackedRanges()) v.elements *= range.elements();
                v.element_bytes = var.totalSize() / static_cast<size_t>(v.elements);
                if (v.kind == "protected") {
                    if (var.udims() == 1 && var.unpackedRanges().front().elements() == 3) v.copies = 3;
                    else if (v.width % 3 == 0) v.copies = 3;
                }
                if (match->bits && match->bits * (v.kind == "protected" ? 3 : 1) != v.width * (v.elements == 3 ? 3 : 1))
                    notes_.push_back(v.scope + "." + v.name + " has " + std::to_string(v.width) + " bits, the list gives " +
                                     std::to_string(match->bits) + (v.kind == "protected" ? " a copy" : ""));
                variables_.push_back(v);
            }
        }
        std::sort(variables_.begin(), variables_.end(), [](const Variable& a, const Variable& b) {
            return a.scope + "." + a.name < b.scope + "." + b.name;
        });
        if (variables_.empty()) die("no public register or RAM of the kinds list was found in the model");
    }

    void expand_sites()
    {
        for (int index = 0; index < static_cast<int>(variables_.size()); ++index) {
            const Variable& v = variables_[index];
            if (v.kind == "ram") {
                sites_.push_back({index, 0, -1});
                continue;
            }
            const int copy_width = v.copies == 3 && v.elements != 3 ? v.width / 3 : v.width;
            for (int element = 0; element < v.elements; ++element)
                for (int bit = 0; bit < v.width; ++bit)
                    if (!v.constants.count(bit % copy_width)) sites_.push_back({index, element, bit});
        }
    }

    int copy_of(const Variable& v, const Site& site) const
    {
        if (v.copies != 3) return -1;
        if (v.elements == 3) return site.element;
        return site.bit / (v.width / 3);
    }

    std::string label(const Site& site) const
    {
        const Variable& v = variables_[site.variable];
        std::ostringstream out;
        out << v.scope << "." << v.name;
        if (site.bit < 0) return out.str() + " (one word)";
        if (v.elements > 1) out << "[" << site.element << "]";
        out << " bit " << site.bit;
        const int copy = copy_of(v, site);
        if (copy >= 0) out << " copy " << copy;
        return out.str();
    }

    void write_list(const char* path) const
    {
        std::ofstream out(path);
        if (!out) die(std::string("cannot write ") + path);
        for (const auto& note : notes_) out << "# " << note << "\n";
        for (size_t id = 0; id < sites_.size(); ++id) {
            const Site& site = sites_[id];
            const Variable& v = variables_[site.variable];
            out << id << " " << v.kind << " " << v.name << " " << v.scope << " " << site.element
                << " " << site.bit << " " << copy_of(v, site) << " " << v.width << " " << v.elements << "\n";
        }
    }

    // "moment NAME TIME_PS" and "inject NAME [SITE...]" lines
    void read_plan(const char* path)
    {
        std::ifstream in(path);
        if (!in) die(std::string("cannot read ") + path);
        std::string line;
        int number = 0;
        while (std::getline(in, line)) {
            ++number;
            std::istringstream words(line);
            std::string keyword, name;
            if (!(words >> keyword) || keyword[0] == '#') continue;
            if (!(words >> name)) die(std::string(path) + ":" + std::to_string(number) + ": no moment name");
            if (keyword == "moment") {
                Moment moment;
                moment.name = name;
                if (!(words >> moment.time_ps)) die(std::string(path) + ":" + std::to_string(number) + ": no time");
                moments_.push_back(moment);
            } else if (keyword == "inject") {
                auto it = std::find_if(moments_.begin(), moments_.end(),
                                       [&](const Moment& m) { return m.name == name; });
                if (it == moments_.end()) die(std::string(path) + ":" + std::to_string(number) + ": unknown moment");
                std::vector<int> group;
                int id;
                while (words >> id) {
                    if (id < 0 || id >= static_cast<int>(sites_.size()))
                        die(std::string(path) + ":" + std::to_string(number) + ": no site " + std::to_string(id));
                    group.push_back(id);
                }
                if (group.size() > kMostFlips) die(std::string(path) + ":" + std::to_string(number) + ": too many sites");
                it->injections.push_back(group);
            } else {
                die(std::string(path) + ":" + std::to_string(number) + ": cannot read '" + line + "'");
            }
        }
        std::sort(moments_.begin(), moments_.end(),
                  [](const Moment& a, const Moment& b) { return a.time_ps < b.time_ps; });
        marks_.assign(moments_.size(), 0);
        for (const Moment& moment : moments_) statuses_.emplace_back(moment.injections.size(), -1);
        ram_words_.assign(moments_.size(), {});
    }

    // ---------------------------------------------------------------- injection

    void take_snapshot()
    {
        snapshot_taken_ = true;
        snapshot_.clear();
        for (const Variable& v : variables_)
            snapshot_.emplace_back(v.kind == "ram" ? std::vector<uint8_t>(v.data, v.data + v.element_bytes * v.elements)
                                                   : std::vector<uint8_t>());
    }

    // The RAM word is the last one written in the 2 us before the moment, so that it
    // holds live data, else the first word that is not zero, else word 0.
    int pick_word(int index) const
    {
        const Variable& v = variables_[index];
        const std::vector<uint8_t>& before = snapshot_[index];
        int written = -1, filled = -1;
        for (int element = 0; element < v.elements; ++element) {
            const uint8_t* now = v.data + element * v.element_bytes;
            if (!before.empty() && std::memcmp(now, before.data() + element * v.element_bytes, v.element_bytes) != 0)
                written = element;
            if (filled < 0)
                for (size_t b = 0; b < v.element_bytes; ++b)
                    if (now[b]) {
                        filled = element;
                        break;
                    }
        }
        return written >= 0 ? written : filled >= 0 ? filled : 0;
    }

    void flip(const Variable& v, int element, int bit)
    {
        uint8_t* word = v.data + static_cast<size_t>(element) * v.element_bytes;
        word[bit / 8] ^= static_cast<uint8_t>(1u << (bit % 8));
    }

    void launch(int64_t now)
    {
        const size_t m = next_moment_++;
        Moment& moment = moments_[m];
        if (!snapshot_taken_) take_snapshot();
        snapshot_taken_ = false;
        marks_[m] = records_.size();
        actual_time_[m] = now;

        // the word and bit of every RAM site at this moment
        std::map<int, std::pair<int, int>>& words = ram_words_[m];
        for (const auto& group : moment.injections)
            for (int id : group)
                if (sites_[id].bit < 0 && !words.count(sites_[id].variable)) {
                    const int variable = sites_[id].variable;
                    const int width = variables_[variable].width;
                    words[variable] = {pick_word(variable), (variable * 5 + static_cast<int>(m) * 3) % width};
                }

        // The control copy (no flip) runs first and publishes its checkpoints.
        void* shared = mmap(nullptr, sizeof(Checkpoint) * (kCheckpoints + 1), PROT_READ | PROT_WRITE,
                            MAP_SHARED | MAP_ANONYMOUS, -1, 0);
        if (shared == MAP_FAILED) die("mmap failed");
        Checkpoint* slots = static_cast<Checkpoint*>(shared);
        std::stable_sort(moment.injections.begin(), moment.injections.end(),
                  [](const std::vector<int>& a, const std::vector<int>& b) { return a.size() < b.size(); });

        for (size_t i = 0; i < moment.injections.size(); ++i) {
            while (static_cast<int>(children_.size()) >= jobs_) reap_one(true);
            std::fflush(nullptr);
            const pid_t pid = fork();
            if (pid < 0) die("fork failed");
            if (pid == 0) {
                child_ = true;
                child_moment_ = m;
                child_injection_ = i;
                slots_ = slots;
                scout_ = moment.injections[i].empty() ? &slots[kCheckpoints] : nullptr;
                if (!scout_ && !moment.injections.front().empty()) slots_ = nullptr;
                next_checkpoint_ = now + checkpoint_ps_;
                checkpoint_index_ = 0;
                // the copy's own output, kept when it misses; a stack buffer keeps the heap as it was
                char log[4096];
                std::snprintf(log, sizeof log, "%s/%s_%zu.log", out_.c_str(), moment.name.c_str(), i);
                const int file = open(log, O_WRONLY | O_CREAT | O_TRUNC, 0644);
                dup2(file, 1);
                dup2(file, 2);
                alarm(static_cast<unsigned>(child_seconds_));
                // No heap allocation here, because the control copy makes none and a
                // different heap would keep the model states apart for good.
                struct Flipped {
                    const uint8_t* byte;
                    uint8_t mask, value;
                };
                std::array<Flipped, kMostFlips> flipped{};
                size_t count = 0;
                for (int id : moment.injections[i]) {
                    const Site& site = sites_[id];
                    const Variable& v = variables_[site.variable];
                    const int element = site.bit >= 0 ? site.element : words.at(site.variable).first;
                    const int bit = site.bit >= 0 ? site.bit : words.at(site.variable).second;
                    flip(v, element, bit);
                    const uint8_t* byte = v.data + static_cast<size_t>(element) * v.element_bytes + bit / 8;
                    flipped[count++] = {byte, static_cast<uint8_t>(1u << (bit % 8)), *byte};
                }
                settle_();

                // A variable that the model recomputes from another one (a net
                // rather than a flop) loses the flip at once, which would pass.
                for (size_t f = 0; f < count; ++f)
                    if ((*flipped[f].byte & flipped[f].mask) != (flipped[f].value & flipped[f].mask)) _exit(kNotHeld);
                return;
            }
            children_.push_back({pid, m, i});
        }
    }

    uint64_t state_hash() const
    {
        const Span span = state_();
        const uint64_t* word = static_cast<const uint64_t*>(span.first);
        uint64_t hash = 0xCBF29CE484222325ull;
        for (size_t i = 0; i < span.second / 8; ++i) hash = (hash ^ word[i]) * 0x100000001B3ull;
        return hash;
    }

    // A copy whose whole model state and output history, with times, equal the
    // control's at two checkpoints in a row has converged, and the rest of its
    // run would repeat the fault-free one, so it ends there.
    void checkpoint(int64_t now)
    {
        const size_t k = checkpoint_index_++;
        next_checkpoint_ += checkpoint_ps_;
        if (!slots_ || k >= kCheckpoints) return;
        Checkpoint& slot = slots_[k];
        const uint64_t state = state_hash();
        if (scout_) {
            slot.time = now;
            slot.state = state;
            slot.digest = digest_;
            slot.records = records_.size();
            slot.ready.store(1);
            return;
        }
        while (slot.ready.load() == 0) {
            if (slots_[kCheckpoints].ready.load() == 2) return;
            usleep(200);
        }
        const bool equal = slot.time == now && slot.state == state && slot.digest == digest_ &&
                           slot.records == records_.size();
        if (equal && previous_equal_) {
            record(kConverged, static_cast<uint64_t>(now));
            write_child();
            _exit(0);
        }
        previous_equal_ = equal;
    }

    std::string child_path(size_t moment, size_t injection) const
    {
        return out_ + "/" + moments_[moment].name + "_" + std::to_string(injection) + ".bin";
    }

    void write_child() const
    {
        const std::string path = child_path(child_moment_, child_injection_);
        FILE* out = std::fopen((path + ".part").c_str(), "wb");
        if (!out) return;
        const size_t mark = marks_[child_moment_];
        if (records_.size() > mark)
            std::fwrite(records_.data() + mark, sizeof(Record), records_.size() - mark, out);
        std::fclose(out);
        std::rename((path + ".part").c_str(), path.c_str());
    }

    void reap_one(bool block)
    {
        int status = 0;
        const pid_t pid = waitpid(-1, &status, block ? 0 : WNOHANG);
        if (pid <= 0) return;
        auto it = std::find_if(children_.begin(), children_.end(), [&](const Child& c) { return c.pid == pid; });
        if (it == children_.end()) return;
        statuses_[it->moment][it->injection] = status;
        children_.erase(it);
    }

    void reap(bool all)
    {
        if (all) {
            while (!children_.empty()) reap_one(true);
            return;
        }
        for (int i = 0; i < 4 && !children_.empty(); ++i) reap_one(false);
    }

    // ---------------------------------------------------------------- comparison

    std::string describe(const Record& r) const
    {
        char text[96];
        if (r.stream == kFrameBytes || r.stream == kFrameEnd || r.stream == kCounter)
            std::snprintf(text, sizeof text, "%s %u: %016llx", stream_name(r.stream), r.index,
                          static_cast<unsigned long long>(r.value));
        else
            std::snprintf(text, sizeof text, "%s %016llx", stream_name(r.stream),
                          static_cast<unsigned long long>(r.value));
        return text;
    }

    std::string group_label(size_t m, const std::vector<int>& group) const
    {
        if (group.empty()) return "control (no flip)";
        std::string text;
        for (int id : group) {
            const Site& site = sites_[id];
            std::string one = std::to_string(id) + " " + label(site);
            if (site.bit < 0 && ram_words_[m].count(site.variable)) {
                const auto& word = ram_words_[m].at(site.variable);
                one = std::to_string(id) + " " + variables_[site.variable].scope + "." + variables_[site.variable].name +
                      "[" + std::to_string(word.first) + "] bit " + std::to_string(word.second);
            }
            text += (text.empty() ? "" : " + ") + one;
        }
        return text;
    }

    void compare_all()
    {
        const std::string path = out_ + "/results.txt";
        std::ofstream out(path);
        long passes = 0, misses = 0, not_held = 0, controls_bad = 0, injections = 0;
        for (size_t m = 0; m < moments_.size(); ++m) {
            const Moment& moment = moments_[m];
            if (m >= next_moment_) {
                for (size_t i = 0; i < moment.injections.size(); ++i)
                    out << "NOT-RUN " << moment.name << " | " << group_label(m, moment.injections[i]) << "\n";
                continue;
            }
            const std::vector<Record> golden(records_.begin() + static_cast<long>(marks_[m]), records_.end());
            for (size_t i = 0; i < moment.injections.size(); ++i) {
                const auto& group = moment.injections[i];
                ++injections;
                std::string verdict = "PASS", detail;
                const int status = statuses_[m][i];
                std::vector<Record> faulty;
                if (WIFEXITED(status) && WEXITSTATUS(status) == kNotHeld) {
                    verdict = "NOT-HELD";
                    detail = "the model overwrote the flipped bit before any clock edge";
                } else if (!WIFEXITED(status) || WEXITSTATUS(status) != 0 || !read_records(child_path(m, i), faulty)) {
                    verdict = "MISS";
                    if (WIFSIGNALED(status))
                        detail = std::string("run ended by signal ") + std::to_string(WTERMSIG(status)) +
                                 (WTERMSIG(status) == SIGALRM ? " (time limit)" : "");
                    else
                        detail = "run ended with status " + std::to_string(WIFEXITED(status) ? WEXITSTATUS(status) : -1) +
                                 " before the end of the bench";
                } else {
                    // Each kind of output is compared on its own, because the order in
                    // which event words and frames interleave is timing, not content.
                    const bool converged = !faulty.empty() && faulty.back().stream == kConverged;
                    if (converged) faulty.pop_back();
                    for (int kind = 0; kind < kKinds && verdict == "PASS"; ++kind) {
                        const std::vector<Record> want = of_kind(golden, kind), have = of_kind(faulty, kind);
                        size_t k = 0;
                        while (k < want.size() && k < have.size() && want[k] == have[k]) ++k;
                        if (k == have.size() && (converged || k == want.size())) continue;
                        verdict = "MISS";
                        detail = kind_name(kind) + " " + std::to_string(k) + ": expected " +
                                 (k < want.size() ? describe(want[k]) : std::string("nothing")) + ", got " +
                                 (k < have.size() ? describe(have[k]) : std::string("nothing"));
                    }
                    if (verdict == "PASS")
                        detail = converged ? "equal to the fault-free run, which it joined after " +
                                                 std::to_string(faulty.size()) + " records"
                                           : std::to_string(golden.size()) + " records equal";
                }
                if (group.empty()) {
                    if (verdict != "PASS") ++controls_bad;
                    verdict = verdict == "PASS" ? "CONTROL-PASS" : "CONTROL-FAIL";
                } else if (verdict == "PASS") {
                    ++passes;
                } else if (verdict == "NOT-HELD") {
                    ++not_held;
                } else {
                    ++misses;
                }
                char log[4096];
                std::snprintf(log, sizeof log, "%s/%s_%zu.log", out_.c_str(), moment.name.c_str(), i);
                if (verdict == "PASS" || verdict == "CONTROL-PASS") std::remove(log);
                else detail += std::string(" (log ") + log + ")";
                out << verdict << " " << moment.name << " | " << group_label(m, group) << " | " << detail << "\n";
            }
            out << "MOMENT " << moment.name << " " << actual_time_.at(m) << " ps, " << golden.size()
                << " records after it\n";
        }
        out << "SUMMARY " << injections << " injections, " << passes << " pass, " << misses << " miss, " << not_held
            << " not held, " << controls_bad << " control failures\n";
        std::printf("fault: %ld injections, %ld pass, %ld miss, %ld not held, %ld control failures (%s)\n", injections,
                    passes, misses, not_held, controls_bad, path.c_str());
        std::fflush(stdout);
    }

    static constexpr int kKinds = 4;

    static int kind_of(uint32_t stream)
    {
        return stream <= kEventCommit ? 0 : stream <= kTableError ? 1 : stream <= kFrameEnd ? 2 : 3;
    }

    static std::string kind_name(int kind)
    {
        static const char* names[] = {"event word", "table reply", "frame record", "counter"};
        return names[kind];
    }

    static std::vector<Record> of_kind(const std::vector<Record>& records, int kind)
    {
        std::vector<Record> result;
        for (const Record& r : records)
            if (kind_of(r.stream) == kind) result.push_back(r);
        return result;
    }

    static bool read_records(const std::string& path, std::vector<Record>& records)
    {
        FILE* in = std::fopen(path.c_str(), "rb");
        if (!in) return false;
        Record r;
        while (std::fread(&r, sizeof r, 1, in) == 1) records.push_back(r);
        std::fclose(in);
        return true;
    }

    static constexpr size_t kCheckpoints = 4096;

    bool ready_ = false, active_ = false, child_ = false;
    std::function<void()> settle_;
    std::function<Span()> state_;
    int64_t now_ = 0, checkpoint_ps_ = 1'000'000, next_checkpoint_ = INT64_MAX;
    uint64_t digest_ = 0;
    Checkpoint* slots_ = nullptr;
    Checkpoint* scout_ = nullptr;
    size_t checkpoint_index_ = 0;
    bool previous_equal_ = false;
    std::map<std::string, std::vector<Kind>> kinds_;
    std::string root_;
    std::vector<std::string> notes_;
    std::vector<Variable> variables_;
    std::vector<Site> sites_;
    std::vector<Record> records_;
    std::string survey_path_, out_;
    std::vector<std::string> survey_lines_;
    std::vector<Moment> moments_;
    size_t next_moment_ = 0, child_moment_ = 0, child_injection_ = 0;
    std::vector<size_t> marks_;
    std::map<size_t, int64_t> actual_time_;
    std::vector<std::map<int, std::pair<int, int>>> ram_words_;
    std::vector<std::vector<uint8_t>> snapshot_;
    bool snapshot_taken_ = false;
    int jobs_ = 4, child_seconds_ = 300;
    // Both are sized before the first fork: the parent must not touch its heap
    // between forks, or the copies of one moment would start from different heaps.
    std::vector<Child> children_;
    std::vector<std::vector<int>> statuses_;
};

// The bench's model class with the campaign around every eval
template <typename Base, typename Probe> class Model : public Base {
public:
    template <typename... Arguments>
    explicit Model(Arguments&&... arguments) : Base(std::forward<Arguments>(arguments)...)
    {
    }

    void eval()
    {
        Campaign& campaign = Campaign::get();
        campaign.setup(*this->contextp(), [this] { Base::eval(); }, [this] {
            return Campaign::Span(this->rootp->vlSymsp, sizeof(*this->rootp->vlSymsp));
        });
        if (campaign.active()) {
            campaign.set_time(static_cast<int64_t>(this->contextp()->time()));
            probe_.before(*this, campaign);
        }
        Base::eval();
        if (!campaign.active()) return;
        probe_.after(*this, campaign);
        campaign.step(static_cast<int64_t>(this->contextp()->time()));
    }

    void final()
    {
        Campaign& campaign = Campaign::get();
        if (campaign.active()) probe_.end(*this, campaign);
        campaign.finish();
        Base::final();
    }

private:
    Probe probe_;
};

// a public variable of the model by scope and name
inline void* public_data(VerilatedContext& context, const std::string& scope, const char* name)
{
    const VerilatedScope* found = context.scopeFind(scope.c_str());
    if (!found) return nullptr;
    VerilatedVar* var = found->varFind(name);
    return var ? var->datap() : nullptr;
}

} // namespace fault
