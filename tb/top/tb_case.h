// Case files and check reporting of the top-level testbench
#pragma once

#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

namespace tb {

// command line, for the simulation context's plusargs
inline int argument_count = 0;
inline char** arguments = nullptr;

// One "key value" pair per line, # starts a comment
class CaseFile {
public:
    bool load(const std::string& path, std::string& error)
    {
        path_ = path;
        std::ifstream in(path);
        if (!in) {
            error = "cannot open " + path;
            return false;
        }
        std::string line;
        int number = 0;
        while (std::getline(in, line)) {
            ++number;
            const auto hash = line.find('#');
            if (hash != std::string::npos) line.erase(hash);
            std::istringstream words(line);
            std::string key, value, extra;
            if (!(words >> key)) continue;
            if (!(words >> value) || (words >> extra)) {
                error = path + ":" + std::to_string(number) + ": expected 'key value'";
                return false;
            }
            values_[key] = value;
        }
        return true;
    }

    std::string text(const std::string& key, const std::string& fallback) const
    {
        used_[key] = true;
        auto it = values_.find(key);
        return it == values_.end() ? fallback : it->second;
    }

    double number(const std::string& key, double fallback) const
    {
        used_[key] = true;
        auto it = values_.find(key);
        if (it == values_.end()) return fallback;
        char* end = nullptr;
        const double value = std::strtod(it->second.c_str(), &end);
        if (end == it->second.c_str() || *end != '\0') {
            std::fprintf(stderr, "case: %s is not a number: %s\n", key.c_str(), it->second.c_str());
            std::exit(2);
        }
        return value;
    }

    bool has(const std::string& key) const { return values_.count(key) != 0; }

    // a file named from the repository root, found from the case file's place in tb/top/cases
    std::string repository_file(const std::string& name) const
    {
        const auto slash = path_.find_last_of('/');
        const std::string folder = slash == std::string::npos ? "." : path_.substr(0, slash);
        return folder + "/../../../" + name;
    }

    // a key nobody read is a typing error in the case file
    std::vector<std::string> unused() const
    {
        std::vector<std::string> out;
        for (const auto& entry : values_)
            if (!used_.count(entry.first)) out.push_back(entry.first);
        return out;
    }

private:
    std::string path_;
    std::map<std::string, std::string> values_;
    mutable std::map<std::string, bool> used_;
};

class Checks {
public:
    explicit Checks(std::string name) : name_(std::move(name)) {}

    void check(bool ok, const char* format, ...)
    {
        char text[1024];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("  %s %s\n", ok ? "ok  " : "FAIL", text);
        if (!ok) ++failed_;
        ++total_;
    }

    void note(const char* format, ...)
    {
        char text[1024];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("       %s\n", text);
    }

    int finish() const
    {
        const bool pass = failed_ == 0 && total_ > 0;
        std::printf("%s %s (%d checks, %d failed)\n", pass ? "PASS" : "FAIL", name_.c_str(), total_, failed_);
        std::fflush(stdout);
        return pass ? 0 : 1;
    }

private:
    std::string name_;
    int total_ = 0;
    int failed_ = 0;
};

} // namespace tb
