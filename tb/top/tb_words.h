// Raw-word comparison between the RTL and the reference model
#pragma once

#include "tb_case.h"

#include <algorithm>
#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace tb {

inline std::string raw_kind(uint32_t raw)
{
    const int code = (raw >> 10) & 0xFF;
    if (code < 0xC0) return ((raw >> 2) & 0xFF) == 0xFF ? "hit-no-trail" : "hit";
    if (code == 0xF0) return "injection";
    if (code == 0xF1) return "overflow";
    if (code == 0xF2) return "period";
    return "marker-" + std::to_string(code);
}

inline std::string raw_text(uint32_t raw)
{
    char text[96];
    std::snprintf(text, sizeof text, "%07x {k %4u, %02x, %02x, %u} %s", raw, (raw >> 18) & 0x7FF,
                  (raw >> 10) & 0xFF, (raw >> 2) & 0xFF, raw & 3, raw_kind(raw).c_str());
    return text;
}

// Compares the words of every channel in order. Differences are counted per kind in
// both directions as a multiset, which tells an extra marker from a wrong field.
inline void compare_channels(Checks& checks, const std::vector<std::vector<uint32_t>>& rtl,
                             const std::vector<std::vector<uint32_t>>& model, const char* what)
{
    std::map<std::string, long> rtl_only, model_only;
    std::map<std::string, long> total;
    int bad_channels = 0;
    long words = 0;
    for (size_t channel = 0; channel < rtl.size(); ++channel) {
        const auto& a = rtl[channel];
        const auto& b = model[channel];
        words += static_cast<long>(b.size());
        for (uint32_t raw : b) ++total[raw_kind(raw)];
        if (a == b) continue;
        ++bad_channels;

        size_t first = 0;
        while (first < a.size() && first < b.size() && a[first] == b[first]) ++first;
        if (bad_channels <= 3) {
            checks.note("channel %zu: %zu RTL words, %zu model words, first difference at word %zu", channel,
                        a.size(), b.size(), first);
            const size_t from = first >= 2 ? first - 2 : 0;
            for (size_t i = from; i < first + 4 && (i < a.size() || i < b.size()); ++i)
                checks.note("  %4zu  rtl %-44s model %s", i, i < a.size() ? raw_text(a[i]).c_str() : "-",
                            i < b.size() ? raw_text(b[i]).c_str() : "-");
        }

        std::multiset<uint32_t> left(a.begin(), a.end()), right(b.begin(), b.end());
        for (uint32_t raw : a) {
            auto it = right.find(raw);
            if (it != right.end()) right.erase(it);
            else ++rtl_only[raw_kind(raw)];
        }
        for (uint32_t raw : b) {
            auto it = left.find(raw);
            if (it != left.end()) left.erase(it);
            else ++model_only[raw_kind(raw)];
        }
    }
    std::string kinds;
    for (const auto& entry : total) kinds += " " + entry.first + " " + std::to_string(entry.second);
    checks.note("model words:%s", kinds.empty() ? " none" : kinds.c_str());
    for (const auto& entry : rtl_only) checks.note("only in RTL:   %6ld %s", entry.second, entry.first.c_str());
    for (const auto& entry : model_only) checks.note("only in model: %6ld %s", entry.second, entry.first.c_str());
    checks.check(bad_channels == 0 && words > 0, "%s: %ld model words, %d of %zu channels differ", what, words,
                 bad_channels, rtl.size());
}

} // namespace tb
