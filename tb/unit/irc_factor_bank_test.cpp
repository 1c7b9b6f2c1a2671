#include "Virc_factor_bank.h"
#include "verilated.h"

#include "irc_combiner_cases.h"

#include <cstdio>

// Writes of random beats to either bank, with reads of both ports in every
// cycle against a copy of the banks. A beat is visible from the cycle after
// its write.

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Virc_factor_bank dut;
    cases::Random random(5);
    uint32_t bank[2][IRC_TERMS] = {};
    int exponent[2] = {0, 0};
    bool written[2][IRC_TERMS] = {};
    bool exponent_written[2] = {false, false};
    uint64_t reads = 0;
    uint64_t errors = 0;
    const int cycles = 200000;

    dut.rst_n = 0;  // arms the module's checks at the first edge
    dut.scan_en = 0;
    dut.fw_valid = 0;
    for (int cycle = 0; cycle < cycles; cycle++) {
        int read_bank = cases::pick(random, 0, 1);
        int entry_a = cases::pick(random, 0, IRC_TERMS - 1);
        int entry_b = cases::pick(random, 0, IRC_TERMS - 1);
        dut.rd_bank = read_bank;
        dut.rd_select_a = 1ULL << entry_a;
        dut.rd_select_b = 1ULL << entry_b;
        dut.clk = 0;
        dut.eval();

        if (written[read_bank][entry_a] && written[read_bank][entry_b] && exponent_written[read_bank]) {
            reads++;
            if (dut.rd_entry_a != bank[read_bank][entry_a] || dut.rd_entry_b != bank[read_bank][entry_b] ||
                dut.rd_exp != static_cast<uint32_t>(exponent[read_bank])) {
                errors++;
                if (errors < 20) {
                    std::printf("cycle %d: bank %d entries %d %d read %05x %05x, expected %05x %05x\n", cycle,
                                read_bank, entry_a, entry_b, dut.rd_entry_a, dut.rd_entry_b,
                                bank[read_bank][entry_a], bank[read_bank][entry_b]);
                }
            }
        }

        bool write = cases::chance(random, 40);
        dut.fw_valid = write;
        if (write) {
            int beat_bank = cases::pick(random, 0, 1);
            int addr = cases::pick(random, 0, 17);
            uint32_t low = static_cast<uint32_t>(cases::value(random, 18)) & 0x3ffff;
            uint32_t high = static_cast<uint32_t>(cases::value(random, 18)) & 0x3ffff;
            int exp = cases::pick(random, 0, 63);
            dut.fw_bank = beat_bank;
            dut.fw_addr = addr;
            dut.fw_data = static_cast<uint64_t>(low) | (static_cast<uint64_t>(high) << 18);
            dut.fw_exp = exp;
            bank[beat_bank][2 * addr] = low;
            bank[beat_bank][2 * addr + 1] = high;
            written[beat_bank][2 * addr] = true;
            written[beat_bank][2 * addr + 1] = true;
            exponent[beat_bank] = exp;
            exponent_written[beat_bank] = true;
        } else {
            dut.fw_bank = cases::pick(random, 0, 1);
            dut.fw_addr = cases::pick(random, 0, 17);
            dut.fw_data = random() & 0xfffffffffULL;
            dut.fw_exp = cases::pick(random, 0, 63);
        }
        dut.eval();
        dut.clk = 1;
        dut.eval();
    }

    std::printf("irc_factor_bank: %d cycles, %llu read pairs checked, %llu errors\n", cycles,
                static_cast<unsigned long long>(reads), static_cast<unsigned long long>(errors));
    dut.final();
    bool pass = errors == 0 && reads > 0;
    std::printf("%s\n", pass ? "TEST PASS" : "TEST FAIL");
    return pass ? 0 : 1;
}
