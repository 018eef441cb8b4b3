// What the fault campaign records of each bench, and the times it surveys
#pragma once

#include "fault_campaign.h"

namespace fault {

// system_bench: ring writes and table replies at each rising evt edge
struct SystemProbe {
    bool evt = false, trigger = false, bank_known = false;
    uint32_t bank = 0;

    template <typename Dut> void before(Dut& dut, Campaign& campaign)
    {
        const int64_t now = static_cast<int64_t>(dut.contextp()->time());

        // outputs as the rising edge about to be evaluated samples them
        if (dut.clk_evt && !evt) {
            if (dut.ring_write_valid && dut.ring_write_ready) campaign.record(kEventWord, dut.ring_write_word);
            if (dut.ring_commit) campaign.record(kEventCommit, 0);
            if (dut.table_done) {
                campaign.record(kTableDone, dut.table_done);
                campaign.record(kTableError, dut.table_error);
            }
            if (dut.dispatch_valid) campaign.survey("dispatch", now);
        }
        evt = dut.clk_evt;

        if (dut.trigger_in && !trigger) campaign.survey("trigger", now);
        trigger = dut.trigger_in;
        if (bank_known && dut.active_bank != bank) campaign.survey("bank", now);
        bank = dut.active_bank;
        bank_known = true;
    }

    template <typename Dut> void after(Dut&, Campaign&) {}

    template <typename Dut> void end(Dut& dut, Campaign& campaign)
    {
        campaign.record(kCounter, dut.dropped_events, 0);
        campaign.record(kCounter, dut.retired_triggers, 1);
        campaign.record(kCounter, dut.lost_triggers, 2);
        campaign.survey("end", static_cast<int64_t>(dut.contextp()->time()));
    }
};

// top_bench: every frame on the RGMII transmit pins, and the builder's ring writes
struct TopProbe {
    bool looked_up = false, txc = false, evt = false, trigger = false, half = false;
    uint8_t low = 0;
    std::vector<uint8_t> frame;
    uint32_t frames = 0;
    const uint8_t *clk_evt = nullptr, *valid = nullptr, *ready = nullptr;
    const uint64_t* word = nullptr;
    struct Config {
        const uint8_t* send;
        const uint8_t* written;
        bool sending;
    };
    std::vector<Config> configs;

    void look_up(VerilatedContext& context)
    {
        looked_up = true;
        const std::string top = "TOP.top_bench.dut";
        clk_evt = static_cast<const uint8_t*>(public_data(context, top, "clk_evt"));
        valid = static_cast<const uint8_t*>(public_data(context, top, "ring_write_valid"));
        ready = static_cast<const uint8_t*>(public_data(context, top, "ring_write_ready"));
        word = static_cast<const uint64_t*>(public_data(context, top, "ring_write_word"));
        if (!clk_evt || !valid || !ready || !word) {
            std::fprintf(stderr, "fault: the ring write port of %s is not public\n", top.c_str());
            std::exit(2);
        }
        for (const auto& entry : *context.scopeNameMap()) {
            const VerilatedScope* scope = entry.second;
            if (!scope->varsp()) continue;
            VerilatedVar* send = scope->varFind("send");
            VerilatedVar* written = scope->varFind("written");
            if (send && written)
                configs.push_back({static_cast<const uint8_t*>(send->datap()),
                                   static_cast<const uint8_t*>(written->datap()), false});
        }
        if (configs.empty()) {
            std::fprintf(stderr, "fault: no public cdc_config send and written flags\n");
            std::exit(2);
        }
    }

    void flush(Campaign& campaign)
    {
        uint64_t packed = 0;
        for (size_t i = 0; i < frame.size(); ++i) {
            packed = packed << 8 | frame[i];
            if (i % 8 == 7 || i + 1 == frame.size()) {
                campaign.record(kFrameBytes, packed, frames);
                packed = 0;
            }
        }
        campaign.record(kFrameEnd, frame.size(), frames);
        frame.clear();
        ++frames;
    }

    template <typename Dut> void before(Dut&, Campaign&) {}

    template <typename Dut> void after(Dut& dut, Campaign& campaign)
    {
        if (!looked_up) look_up(*dut.contextp());
        const int64_t now = static_cast<int64_t>(dut.contextp()->time());

        // transmit pins as the PHY samples them, low nibble on the rising edge
        if (dut.rgmii_txc != txc) {
            txc = dut.rgmii_txc;
            if (txc) {
                half = dut.rgmii_tx_ctl;
                low = dut.rgmii_txd & 0xF;
                if (!half && !frame.empty()) flush(campaign);
            } else if (half) {
                frame.push_back(static_cast<uint8_t>(low | (dut.rgmii_txd & 0xF) << 4));
                half = false;
            }
        }

        // the ring port holds still from the falling evt edge to the rising one
        if (*clk_evt != evt) {
            evt = *clk_evt;
            if (!evt && *valid && *ready) campaign.record(kEventWord, *word);
        }

        if (dut.trigger_p && !trigger) campaign.survey("trigger", now);
        trigger = dut.trigger_p;
        for (Config& config : configs) {
            if (*config.written) campaign.survey("write", now);
            if (*config.send && !config.sending) campaign.survey("send", now);
            config.sending = *config.send;
        }
    }

    template <typename Dut> void end(Dut& dut, Campaign& campaign)
    {
        if (!frame.empty()) flush(campaign);
        campaign.survey("end", static_cast<int64_t>(dut.contextp()->time()));
    }
};

} // namespace fault
