// Every input pair of one cid_rotator_product shape against the exact product
#include <cstdint>
#include <cstdio>
#include <memory>
#include "Vcid_rotator_product.h"
#include "verilated.h"

int main(int argc, char **argv) {
  const int a_width = A_WIDTH;
  const int b_width = B_WIDTH;
  const int width = a_width + b_width;
  const uint64_t mask = (uint64_t(1) << width) - 1;
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto model = std::make_unique<Vcid_rotator_product>(context.get());

  uint64_t checked = 0;
  uint64_t wrong = 0;
  for (int64_t a = -(int64_t(1) << (a_width - 1)); a < (int64_t(1) << (a_width - 1)); a++) {
    model->a = uint32_t(a) & ((uint32_t(1) << a_width) - 1);
    for (int64_t b = -(int64_t(1) << (b_width - 1)); b < (int64_t(1) << (b_width - 1)); b++) {
      model->b = uint32_t(b) & ((uint32_t(1) << b_width) - 1);
      model->eval();
      uint64_t expected = uint64_t(a * b) & mask;
      if (uint64_t(model->product) != expected) {
        if (wrong < 5) {
          printf("MISMATCH a=%lld b=%lld product=0x%llx expected=0x%llx\n", (long long)a, (long long)b,
                 (unsigned long long)model->product, (unsigned long long)expected);
        }
        wrong++;
      }
      checked++;
    }
  }
  model->final();

  if (checked != (uint64_t(1) << width)) {
    printf("FAIL: %llu pairs checked, not 2^%d\n", (unsigned long long)checked, width);
    return 1;
  }
  if (wrong) {
    printf("FAIL: %d x %d bits, %llu of %llu pairs differ from a * b\n", a_width, b_width,
           (unsigned long long)wrong, (unsigned long long)checked);
    return 1;
  }
  printf("PASS: %d x %d bits, all %llu pairs equal a * b\n", a_width, b_width, (unsigned long long)checked);
  return 0;
}
