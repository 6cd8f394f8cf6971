// ----------------------------------------------------------------------------
// clamp_rows.cpp
// Exhaustive check of the Baugh-Wooley row blocks
// ----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>

#include "Vgram_lane.h"
#include "Vgram_lane___024root.h"
#include "verilated.h"

namespace {

const uint32_t mask27 = (1u << 27) - 1;

// Each block of twelve rows sums to x*y - K modulo 2^27
const int64_t k_offset = (1 << 12) - (1 << 23);

template <typename Wide>
uint32_t field(const Wide& wide, int offset) {
    uint64_t value = 0;
    for (int bit = 0; bit < 27; bit++) {
        int index = offset + bit;
        value |= uint64_t((wide[index / 32] >> (index % 32)) & 1u) << bit;
    }
    return uint32_t(value);
}

template <typename Wide>
uint32_t block_sum(const Wide& wide, int first_row, int rows) {
    uint32_t total = 0;
    for (int row = first_row; row < first_row + rows; row++)
        total = (total + field(wide, 27 * row)) & mask27;
    return total;
}

int32_t signed12(uint32_t value) {
    return int32_t(value << 20) >> 20;
}

uint32_t expected(uint32_t x, uint32_t y, int64_t offset) {
    int64_t product = int64_t(signed12(x)) * signed12(y) - offset;
    return uint32_t(product) & mask27;
}

}  // namespace

int main(int argc, char** argv) {
    int64_t offset = k_offset;
    if (argc > 1 && std::strcmp(argv[1], "--wrong-offset") == 0)
        offset = k_offset + 1;

    auto context = std::make_unique<VerilatedContext>();
    auto lane = std::make_unique<Vgram_lane>(context.get());
    auto* root = lane->rootp;

    lane->rst = 0;
    lane->op_valid = 1;
    lane->op_square = 0;
    lane->op_first = 1;
    lane->op_last = 1;
    lane->op_target = 0;
    lane->op_bank = 0;
    lane->sigma2 = 0;

    // A complex step with p = (a, a) and q = (b, b) sets the operand pairs (a, b) in three
    // blocks and (a, ~b) in the fourth, so the sweep reaches every pair of every block.
    uint64_t checked = 0;
    for (uint32_t a = 0; a < 4096; a++) {
        for (uint32_t b = 0; b < 4096; b++) {
            lane->op_p = (a << 12) | a;
            lane->op_q = (b << 12) | b;
            lane->clk = 0;
            lane->eval();
            lane->clk = 1;
            lane->eval();

            const auto& x = root->gram_lane__DOT__x;
            const auto& y = root->gram_lane__DOT__y;
            uint32_t extra = root->gram_lane__DOT__extra;
            bool operands = x[0] == a && y[0] == b && x[1] == a && y[1] == b && x[2] == a
                            && y[2] == b && x[3] == a && y[3] == (~b & 0xFFFu) && extra == a;

            const auto& rows_re = root->gram_lane__DOT__rows_re;
            const auto& rows_im = root->gram_lane__DOT__rows_im;
            uint32_t sums[4] = {block_sum(rows_re, 0, 12), block_sum(rows_re, 12, 12),
                                block_sum(rows_im, 0, 12), block_sum(rows_im, 12, 12)};
            bool blocks = true;
            for (int k = 0; k < 4; k++)
                blocks = blocks && sums[k] == expected(x[k], y[k], offset);
            bool extra_row = field(rows_im, 27 * 24) == (uint32_t(signed12(extra)) & mask27);

            if (!operands || !blocks || !extra_row) {
                std::printf("ROWS FAIL at a=0x%03x b=0x%03x: operands %d, blocks %d, extra row %d\n",
                            a, b, operands, blocks, extra_row);
                for (int k = 0; k < 4; k++)
                    std::printf("  block %d: x=0x%03x y=0x%03x sum=0x%07x expected=0x%07x\n", k,
                                unsigned(x[k]), unsigned(y[k]), sums[k],
                                expected(x[k], y[k], offset));
                return 1;
            }
            checked++;
        }
    }

    lane->final();
    std::printf("ROWS PASS %llu operand pairs, 4 blocks and the extra row each\n",
                static_cast<unsigned long long>(checked));
    return 0;
}
