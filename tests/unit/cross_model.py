import os, random, sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
from model import fp as model_fp
import fpref as reference

random.seed(5)
bad = 0
# the adder vectors
count = 0
with open('adder.vec') as f:
    for i, line in enumerate(f):
        if i % 3 != 0:
            continue
        a, b, e = (int(x, 16) for x in line.split())
        if model_fp.fp32_add(a, b) != e:
            bad += 1
            if bad < 5:
                print('add', hex(a), hex(b), hex(e), hex(model_fp.fp32_add(a, b)))
        count += 1
print('add checked', count, 'mismatch', bad)
bad = 0
count = 0
with open('scale.vec') as f:
    for i, line in enumerate(f):
        if i % 3 != 0:
            continue
        s, sc, e = (int(x, 16) for x in line.split())
        if s & 0x10000:
            s -= 0x20000
        if model_fp.scale_product(s, sc) != e:
            bad += 1
            if bad < 5:
                print('mul', s, hex(sc), hex(e), hex(model_fp.scale_product(s, sc)))
        count += 1
print('mul checked', count, 'mismatch', bad)
bad = 0
for i in range(2000000):
    v = random.getrandbits(32)
    if model_fp.fp32_to_bf16(v) != reference.bf16(v) and ((v >> 23) & 0xff) != 0:
        bad += 1
        if bad < 5:
            print('bf16', hex(v), hex(model_fp.fp32_to_bf16(v)), hex(reference.bf16(v)))
print('bf16 mismatch', bad)
