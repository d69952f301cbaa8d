// Parser smoke testbench
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vparser.h"
#include "verilated.h"

namespace {

struct Block {
    bool link_down = false;
    uint64_t stamp = 0;
    uint64_t symbol_times[5] = {};
};

std::vector<Block> read_blocks(const char* path) {
    std::vector<Block> blocks;
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "parser_smoke: cannot open %s\n", path);
        std::exit(2);
    }
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string tag;
        Block block;
        fields >> tag >> std::hex >> block.stamp;
        if (tag == "B") {
            for (auto& value : block.symbol_times) fields >> std::hex >> value;
        } else if (tag == "D") {
            block.link_down = true;
        } else {
            fields.setstate(std::ios::failbit);
        }
        if (!fields) {
            std::fprintf(stderr, "parser_smoke: unparsed line in %s: %s\n", path, line.c_str());
            std::exit(2);
        }
        blocks.push_back(block);
    }
    return blocks;
}

std::vector<std::string> read_lines(const char* path) {
    std::vector<std::string> lines;
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "parser_smoke: cannot open %s\n", path);
        std::exit(2);
    }
    std::string line;
    while (std::getline(file, line))
        if (!line.empty()) lines.push_back(line);
    return lines;
}

// Place a bit field into the wide input word
void put_bits(VlWide<8>& wide, int lsb, int width, uint64_t value) {
    for (int i = 0; i < width; i++) {
        int bit = lsb + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1) wide[bit / 32] |= mask;
        else wide[bit / 32] &= ~mask;
    }
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[256];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: parser_smoke BLOCKS EXPECT\n");
        return 2;
    }
    std::vector<Block> blocks = read_blocks(argv[1]);
    std::vector<std::string> expect = read_lines(argv[2]);
    std::printf("parser_smoke: %zu input lines, %zu expected results\n", blocks.size(), expect.size());

    Vparser dut;
    std::vector<std::string> actual;
    uint64_t cycle = 0;
    unsigned gap_seed = 1;

    auto sample = [&]() {
        if (dut.out_valid) {
            for (int k = 0; k < 5; k++) {
                uint32_t index = uint32_t(dut.out_stamp) + k;
                int kind = (dut.out_kind >> (3 * k)) & 7;
                int first = (dut.out_first >> k) & 1;
                int last = (dut.out_last >> k) & 1;
                actual.push_back(format("%08x S %d %d %d", index, kind, first, last));
                if ((dut.out_body_valid >> k) & 1)
                    actual.push_back(format("%08x W %08x", index, dut.out_body_word[k]));
                if (last && kind == 4)
                    actual.push_back(format("%08x L %08x %d", index, dut.out_dllp_word[k],
                                            (dut.out_dllp_crc_ok >> k) & 1));
                if (last && (kind == 1 || kind == 2)) {
                    int os_kind = (dut.out_os_kind >> (4 * k)) & 15;
                    actual.push_back(format("%08x O %d", index, os_kind));
                    if (os_kind == 1 || os_kind == 2)
                        actual.push_back(format("%08x Y %08x%08x%08x%08x %04x", index, dut.out_os_symbols[3],
                                                dut.out_os_symbols[2], dut.out_os_symbols[1],
                                                dut.out_os_symbols[0], dut.out_os_kflags));
                }
            }
            if (dut.out_tlp_end)
                actual.push_back(format("%08x T %02x %03x %03x", uint32_t(dut.out_stamp) + dut.out_tlp_end_index,
                                        dut.out_tlp_flags, dut.out_tlp_body_words, dut.out_tlp_sequence));
        } else if (dut.out_tlp_end) {
            actual.push_back(format("ffffffff F %02x %03x %03x", dut.out_tlp_flags, dut.out_tlp_body_words,
                                    dut.out_tlp_sequence));
            if (!dut.out_flush) actual.push_back("ffffffff ! TLP end outside a block without out_flush");
        }
        if (dut.out_flush) actual.push_back("ffffffff Z flush");
    };

    auto step = [&]() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
        cycle++;
        sample();
    };

    // Reset
    dut.rst_n = 0;
    dut.in_valid = 0;
    dut.flush = 0;
    dut.clk = 0;
    dut.eval();
    step();
    dut.rst_n = 1;
    step();

    // Drive blocks with a gap after about one block in four
    for (size_t i = 0; i < blocks.size(); i++) {
        const Block& block = blocks[i];
        if (block.link_down) {
            dut.flush = 1;
        } else {
            VlWide<8> wide;
            for (int w = 0; w < 8; w++) wide[w] = 0;
            put_bits(wide, 0, 48, block.stamp);
            for (int k = 0; k < 5; k++) put_bits(wide, 48 + 36 * k, 36, block.symbol_times[k]);
            for (int w = 0; w < 8; w++) dut.in_block[w] = wide[w];
            dut.in_valid = 1;
        }
        step();
        dut.in_valid = 0;
        dut.flush = 0;
        gap_seed = gap_seed * 1103515245u + 12345u;
        if ((gap_seed >> 16) % 4 == 0) step();
        if ((i + 1) % 5 == 0) std::printf("parser_smoke: %zu of %zu input lines driven, cycle %llu\n", i + 1,
                                          blocks.size(), (unsigned long long)cycle);
    }
    for (int i = 0; i < 40; i++) step();

    // Compare sorted result lines
    std::sort(actual.begin(), actual.end());
    expect.push_back("ffffffff Z flush");
    std::sort(expect.begin(), expect.end());
    int passed = 0;
    int failed = 0;
    size_t a = 0;
    size_t e = 0;
    while (a < actual.size() || e < expect.size()) {
        if (e < expect.size() && a < actual.size() && actual[a] == expect[e]) {
            passed++;
            a++;
            e++;
        } else if (e < expect.size() && (a >= actual.size() || expect[e] < actual[a])) {
            std::printf("FAIL missing:    %s\n", expect[e].c_str());
            failed++;
            e++;
        } else {
            std::printf("FAIL unexpected: %s\n", actual[a].c_str());
            failed++;
            a++;
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
