// Model test runner
#include "check.h"

#include <algorithm>
#include <cerrno>
#include <chrono>
#include <csignal>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <poll.h>
#include <string>
#include <sys/wait.h>
#include <unistd.h>

namespace model_tests {

std::vector<Check>& registry()
{
    static std::vector<Check> checks;
    return checks;
}

std::string format(const char* pattern, ...)
{
    char text[1024];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

void note(const char* pattern, ...)
{
    va_list args;
    va_start(args, pattern);
    std::fputs("    ", stdout);
    std::vprintf(pattern, args);
    std::fputc('\n', stdout);
    va_end(args);
}

} // namespace model_tests

using namespace model_tests;

namespace {

enum class Verdict { pass, fail, not_run };

struct Result {
    Verdict verdict;
    std::string text;
};

// Each check runs in its own process, so a crash or a hang in the model fails that
// check alone and the runner still reports the others.
Result run_isolated(const Check& check, const Options& options)
{
    std::fflush(stdout);
    int fds[2];
    if (pipe(fds) != 0) return {Verdict::not_run, std::string("pipe: ") + std::strerror(errno)};
    const pid_t child = fork();
    if (child < 0) return {Verdict::not_run, std::string("fork: ") + std::strerror(errno)};

    if (child == 0) {
        close(fds[0]);
        std::string message;
        try {
            const Outcome outcome = check.run(options);
            message = std::string(outcome.pass ? "P" : "F") + outcome.figure + " (limit: " + outcome.limit + ")";
        } catch (const std::exception& error) {
            message = std::string("Nexception: ") + error.what();
        } catch (...) {
            message = "Nunknown exception";
        }
        std::fflush(stdout);
        ssize_t written = write(fds[1], message.data(), message.size());
        _exit(written == static_cast<ssize_t>(message.size()) ? 0 : 3);
    }

    close(fds[1]);
    std::string message;
    const auto deadline = std::chrono::steady_clock::now() + std::chrono::duration<double>(check.timeout_s);
    bool timed_out = false;
    for (;;) {
        const auto left = std::chrono::duration_cast<std::chrono::milliseconds>(deadline - std::chrono::steady_clock::now());
        if (left.count() <= 0) {
            timed_out = true;
            break;
        }
        pollfd pfd{fds[0], POLLIN, 0};
        const int ready = poll(&pfd, 1, static_cast<int>(std::min<long long>(left.count(), 1000)));
        if (ready < 0 && errno == EINTR) continue;
        if (ready <= 0) continue;
        char buffer[4096];
        const ssize_t got = read(fds[0], buffer, sizeof buffer);
        if (got <= 0) break;
        message.append(buffer, static_cast<size_t>(got));
    }
    close(fds[0]);
    if (timed_out) kill(child, SIGKILL);
    int status = 0;
    waitpid(child, &status, 0);

    if (timed_out) return {Verdict::not_run, format("time-out after %.0f s", check.timeout_s)};
    if (WIFSIGNALED(status)) return {Verdict::not_run, format("crashed with signal %d", WTERMSIG(status))};
    if (!WIFEXITED(status) || WEXITSTATUS(status) != 0 || message.empty())
        return {Verdict::not_run, "no result from the check"};
    if (message[0] == 'N') return {Verdict::not_run, message.substr(1)};
    return {message[0] == 'P' ? Verdict::pass : Verdict::fail, message.substr(1)};
}

int usage()
{
    std::fprintf(stderr, "usage: model_tests [--list] [--only NAME] [--planted NAME] [--m LOG2] [--full]\n");
    return 2;
}

} // namespace

int main(int argc, char** argv)
{
    Options options;
    std::string only;
    bool list = false;
    for (int i = 1; i < argc; ++i) {
        const std::string argument = argv[i];
        if (argument == "--list") list = true;
        else if ((argument == "--only" || argument == "--planted") && i + 1 < argc) {
            only = argv[++i];
            options.planted = argument == "--planted";
        } else if (argument == "--m" && i + 1 < argc) options.m_log2 = std::atoi(argv[++i]);
        else if (argument == "--full") options.full = true;
        else return usage();
    }

    auto& checks = registry();
    std::sort(checks.begin(), checks.end(), [](const Check& a, const Check& b) { return a.order < b.order; });
    if (list) {
        for (const auto& check : checks) std::printf("%s\n", check.name.c_str());
        return 0;
    }

    int passed = 0, failed = 0, not_run = 0;
    bool found = false;
    for (const auto& check : checks) {
        if (!only.empty() && check.name != only) continue;
        found = true;
        const auto start = std::chrono::steady_clock::now();
        const Result result = run_isolated(check, options);
        const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        const char* label = options.planted ? " [planted]" : "";
        switch (result.verdict) {
        case Verdict::pass:
            ++passed;
            std::printf("PASS %s%s: %s, %.1f s\n", check.name.c_str(), label, result.text.c_str(), seconds);
            break;
        case Verdict::fail:
            ++failed;
            std::printf("FAIL %s%s: %s, %.1f s\n", check.name.c_str(), label, result.text.c_str(), seconds);
            break;
        case Verdict::not_run:
            ++failed;
            ++not_run;
            std::printf("FAIL %s%s: could not run, %s\n", check.name.c_str(), label, result.text.c_str());
            break;
        }
        std::fflush(stdout);
    }
    if (!found) {
        std::printf("FAIL %s: no such check\n", only.c_str());
        ++failed;
        ++not_run;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    if (not_run) return 2;
    return failed ? 1 : 0;
}
