import random, os
random.seed(7)
out = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'cases')
def address(tag, s, sl, w=0, b=0): return (tag << 15) | (s << 10) | (sl << 7) | (w << 4) | b
def line(x): return x & ~0x7f
def hex48(x): return '%012x' % x
def random_data(): return '%032x' % random.getrandbits(128)
def random_mask(full=False): 
    v = 0xffff if full else random.getrandbits(16) or 1
    return '%04x' % v
files = {}

lines = []
x = address(0x31, 2, 1, 3)
lines += ['# load, store, load on one port while the first miss is open',
      'at 0 l2 hold %s' % hex48(line(x)),
      'at 1 lsu 0 load %s 01' % hex48(x),
      'at 20 lsu 0 store %s %s %s' % (hex48(x), random_data(), random_mask()),
      'at 21 lsu 0 load %s 02' % hex48(x),
      'at 60 l2 free %s' % hex48(line(x)), 'wait 40', '']
y = address(0x32, 3, 2, 5)
lines += ['# the same on two ports in one cycle',
      'at 110 l2 hold %s' % hex48(line(y)),
      'at 111 lsu 1 load %s 03' % hex48(y),
      'at 111 lsu 2 load %s 04' % hex48(y),
      'at 130 lsu 1 store %s %s %s' % (hex48(y), random_data(), random_mask()),
      'at 131 lsu 1 load %s 05' % hex48(y),
      'at 131 lsu 2 load %s 06' % hex48(y),
      'at 170 l2 free %s' % hex48(line(y)), 'wait 40',
      'at 220 lsu 3 load %s 07' % hex48(y), 'wait 30']
files['r1_store_after_open_miss.txt'] = lines

lines = []
x = address(0x41, 4, 6, 2)
lines += ['# load, acquire, load with the first miss still open and the L2 changed in between',
      'at 0 l2 hold %s' % hex48(line(x)),
      'at 1 lsu 0 load %s 01' % hex48(x),
      'at 30 l2 write %s %s ffff' % (hex48(x), random_data()),
      'at 32 lsu 0 acquire',
      'at 33 lsu 0 load %s 02' % hex48(x),
      'at 34 lsu 1 load %s 03' % hex48(x | 0x10),
      'at 80 l2 free %s' % hex48(line(x)), 'wait 40',
      'at 140 lsu 0 load %s 04' % hex48(x), 'wait 30']
files['r1_acquire_after_open_miss.txt'] = lines

lines = ['# a store and loads in each cycle around the first fill beat and the tag write']
base = 0
for k, off in enumerate(range(-3, 10)):
    x = address(0x50 + k, 10 + k, 4)
    t0 = base
    lines += ['at %d l2 hold %s' % (t0, hex48(line(x))),
          'at %d lsu 0 load %s %02x' % (t0 + 1, hex48(x), 2 * k),
          'at %d lsu 1 store %s %s %s' % (t0 + 40 + off, hex48(x | ((k % 8) << 4)), random_data(), random_mask()),
          'at %d lsu 2 load %s %02x' % (t0 + 40 + off, hex48(x | ((k % 8) << 4)), 2 * k + 1),
          'at %d lsu 3 load %s %02x' % (t0 + 40 + off, hex48(x), 2 * k),
          'at %d l2 free %s' % (t0 + 40, hex48(line(x))),
          'at %d lsu 1 load %s %02x' % (t0 + 90, hex48(x | ((k % 8) << 4)), 0x80 + k)]
    base += 120
head, body = lines[:1], lines[1:]
body.sort(key=lambda t: int(t.split()[1]))
lines = head + body + ['wait 40']
files['r2_fill_race.txt'] = lines

lines = ['# two ports miss on one line in one cycle, then a store and loads from every port']
for k in range(4):
    x = address(0x60 + k, 12 + k, 2 * k)
    t = 100 * k
    lines += ['at %d lsu %d load %s %02x' % (t, k, hex48(x), k),
          'at %d lsu %d load %s %02x' % (t, (k + 1) % 4, hex48(x | 0x20), 0x10 + k),
          'at %d lsu %d store %s %s %s' % (t + 40, (k + 2) % 4, hex48(x | 0x20), random_data(), random_mask()),
          'at %d lsu 0 load %s %02x' % (t + 70, hex48(x | 0x20), 0x20 + k),
          'at %d lsu 1 load %s %02x' % (t + 70, hex48(x | 0x20), 0x30 + k),
          'at %d lsu 2 load %s %02x' % (t + 70, hex48(x | 0x20), 0x40 + k),
          'at %d lsu 3 load %s %02x' % (t + 70, hex48(x | 0x20), 0x50 + k)]
lines += ['wait 40']
files['r3_two_ports_one_line.txt'] = lines

lines = []
x = address(0x71, 5, 5, 1)
lines += ['# a fill held while 256 acquires pass, the L2 changed meanwhile',
      'at 0 l2 hold %s' % hex48(line(x)),
      'at 1 lsu 0 load %s 01' % hex48(x),
      'at 30 l2 write %s %s ffff' % (hex48(x), random_data())]
for i in range(256):
    lines.append('at %d lsu 0 acquire' % (31 + i))
lines += ['wait 10', 'at 0 l2 free %s' % hex48(line(x)), 'wait 40',
      'at 0 lsu 0 load %s 02' % hex48(x), 'at 0 lsu 1 load %s 03' % hex48(x), 'wait 30']
files['r5_held_fill_across_wrap.txt'] = lines

lines = ['# nine lines missing in one slice with the L2 holding every fill']
for i in range(9):
    lines.append('at 0 l2 hold %s' % hex48(line(address(0x80 + i, i, 5))))
for i in range(9):
    lines.append('at %d lsu %d load %s %02x' % (i // 4, i % 4, hex48(address(0x80 + i, i, 5, i % 8)), i))
lines += ['at 10 lsu 0 load %s 20' % hex48(address(0x90, 20, 5)), 'at 10 lsu 1 load %s 21' % hex48(address(0x91, 21, 6))]
lines += ['at 150 l2 free %s' % hex48(line(address(0x80 + i, i, 5))) for i in range(9)]
lines += ['wait 60', '', '# the store queue fills while the L2 refuses requests', 'at 300 l2 stall 300']
for i in range(14):
    lines.append('at %d lsu %d store %s %s %s' % (301 + i, i % 2, hex48(address(0x95, i % 4, 2, i % 8)), random_data(), random_mask()))
lines += ['at 320 lsu 0 load %s 30' % hex48(address(0x95, 1, 2, 1)), 'at 320 lsu 2 load %s 31' % hex48(address(0x96, 0, 3)), 'wait 400']
files['r6_miss_and_store_queues_full.txt'] = lines

lines = ['# data in slice 0, release, flag in slice 1, with slice 0 backed up behind a stalled L2', 'at 0 l2 stall 80']
for i in range(6):
    lines.append('at %d lsu 1 store %s %s %s' % (1 + i, hex48(address(0xa0, i, 0, i)), random_data(), random_mask()))
lines += ['at 2 lsu 0 store %s %s ffff' % (hex48(address(0xa1, 9, 0)), random_data()),
      'at 3 lsu 0 store %s %s %s' % (hex48(address(0xa1, 10, 0, 2)), random_data(), random_mask()),
      'at 4 lsu 0 release',
      'at 5 lsu 0 store %s %s 000f' % (hex48(address(0xa1, 9, 1)), random_data()),
      'at 6 lsu 0 load %s 01' % hex48(address(0xa1, 9, 3)),
      'at 7 lsu 2 load %s 02' % hex48(address(0xa1, 9, 0)),
      'wait 150', '', '# release on one port, later store on another', 'at 300 l2 stall 50',
      'at 301 lsu 2 store %s %s %s' % (hex48(address(0xa2, 1, 2)), random_data(), random_mask()),
      'at 302 lsu 2 release',
      'at 303 lsu 2 load %s 03' % hex48(address(0xa2, 1, 4)),
      'at 420 lsu 3 store %s %s %s' % (hex48(address(0xa2, 1, 5)), random_data(), random_mask()), 'wait 80']
files['r9_release_order.txt'] = lines

lines = []
y = address(0xb1, 6, 7, 3)
lines += ['# requests in the cycle of an acquire, with the resident line changed at the L2']
for p in range(4):
    lines.append('at 0 lsu %d load %s %02x' % (p, hex48(y), p))
lines += ['at 40 l2 write %s %s ffff' % (hex48(y), random_data()),
      'at 45 lsu 0 acquire',
      'at 45 lsu 1 load %s 11' % hex48(y),
      'at 45 lsu 2 load %s 12' % hex48(y),
      'at 45 lsu 3 load %s 13' % hex48(y),
      'at 46 lsu 0 load %s 10' % hex48(y),
      'at 46 lsu 1 load %s 14' % hex48(y),
      'wait 40',
      'at 120 lsu 2 load %s 15' % hex48(y), 'wait 30']
files['r13_acquire_cycle.txt'] = lines

lines = ['# every miss entry of slice 3 open, then load A, load B and store A queued ahead of an acquire']
for i in range(8):
    lines.append('at 0 l2 hold %s' % hex48(line(address(0xc0 + i, i, 3))))
for i in range(8):
    lines.append('at %d lsu 2 load %s %02x' % (1 + i, hex48(address(0xc0 + i, i, 3)), i))
A = address(0xd0, 8, 3, 1); B = address(0xd1, 9, 3)
lines += ['at 30 lsu 0 load %s 10' % hex48(A),
      'at 31 lsu 0 load %s 11' % hex48(B),
      'at 32 lsu 0 store %s %s %s' % (hex48(A), random_data(), random_mask()),
      'at 36 lsu 1 acquire',
      'at 100 l2 free %s' % hex48(line(address(0xc0, 0, 3))),
      'at 200 lsu 0 load %s 12' % hex48(A),
      'at 201 lsu 3 load %s 13' % hex48(A)]
lines += ['at 230 l2 free %s' % hex48(line(address(0xc0 + i, i, 3))) for i in range(1, 8)]
lines += ['wait 60', 'at 400 lsu 0 load %s 14' % hex48(A), 'wait 30']
files['review_epoch_change_with_queued_store.txt'] = lines

lines = ['# each port streams hits from a slice of its own']
for p in range(4):
    for s in range(4):
        lines.append('at 0 lsu %d load %s %02x' % (p, hex48(address(0xe0, s, 2 * p)), s))
lines.append('wait 40')
for i in range(96):
    for p in range(4):
        lines.append('at %d lsu %d load %s %02x' % (100 + i, p, hex48(address(0xe0, (i // 8) % 4, 2 * p, i % 8)), 0x10 + i))
lines.append('wait 40')
files['review_streaming_hits.txt'] = lines

lines = ['# two ports store one word in one cycle, two more load it', ]
z = address(0xf1, 3, 4, 5)
lines += ['at 0 lsu 0 load %s 01' % hex48(z), 'wait 30',
      'at 40 lsu 0 store %s %s ffff' % (hex48(z), random_data()),
      'at 40 lsu 1 store %s %s 0ff0' % (hex48(z), random_data()),
      'at 40 lsu 2 load %s 02' % hex48(z),
      'at 40 lsu 3 load %s 03' % hex48(z), 'wait 30']
for p in range(4):
    lines.append('at 100 lsu %d load %s %02x' % (p, hex48(z), 0x10 + p))
lines.append('wait 30')
files['order_same_cycle_same_word.txt'] = lines

lines = ['# six misses open in every slice, fills returned in a shuffled order, each with a new miss queued behind it']
first = {}
second = {}
for slice_index in range(8):
    first[slice_index] = [address(0x101 + k, k, slice_index, 1) for k in range(6)]
    second[slice_index] = [address(0x181 + k, 8 + k, slice_index, 2) for k in range(6)]
    for k in range(6):
        lines.append('at 0 l2 hold %s' % hex48(line(first[slice_index][k])))
        lines.append('at 0 l2 hold %s' % hex48(line(second[slice_index][k])))
tag = 0
for slice_index in range(8):
    for k, x in enumerate(first[slice_index]):
        lines.append('at %d lsu %d load %s %02x' % (1 + k, slice_index % 4, hex48(x), tag % 256))
        tag += 1
cycle = 60
for step, k in enumerate([3, 1, 5, 0, 2, 4]):
    for slice_index in range(8):
        lines.append('at %d l2 free %s' % (cycle, hex48(line(first[slice_index][k]))))
    for slice_index in range(8):
        lines.append('at %d lsu %d load %s %02x' % (cycle - 10, (slice_index + 1) % 4, hex48(second[slice_index][step]), tag % 256))
        tag += 1
    cycle += 60
for slice_index in range(8):
    for x in second[slice_index]:
        lines.append('at %d l2 free %s' % (cycle, hex48(line(x))))
lines.append('wait 100')
for slice_index in range(8):
    for k, x in enumerate(first[slice_index] + second[slice_index]):
        lines.append('at %d lsu %d load %s %02x' % (cycle + 150, (slice_index + k) % 4, hex48(x), tag % 256))
        tag += 1
lines.append('wait 100')
files['miss_entry_reuse.txt'] = lines

lines = ['# every set of every slice installed, the L2 changed, then a full wrap of the epoch']
resident = [address(0x201, s, slice_index, 3) for slice_index in range(8) for s in range(32)]
for k, x in enumerate(resident):
    lines.append('at %d lsu %d load %s %02x' % (k // 4, k % 4, hex48(x), k % 256))
lines.append('wait 100')
for x in resident:
    lines.append('at 300 l2 write %s %s ffff' % (hex48(x), random_data()))
for k in range(256):
    lines.append('at %d lsu 3 acquire' % (310 + k))
lines.append('wait 200')
for k, x in enumerate(resident):
    lines.append('at %d lsu %d load %s %02x' % (900 + k // 4, (k + 1) % 4, hex48(x), k % 256))
lines.append('wait 100')
files['sweep_every_set_across_wrap.txt'] = lines

lines = ['# the epoch enters a new half while each port keeps a slice of its own busy with misses, then every line is loaded again']
for k in range(128):
    lines.append('at %d lsu 0 acquire' % k)
for n, s in enumerate(range(31, -1, -1)):
    for p in range(4):
        lines.append('at %d lsu %d load %s %02x' % (140 + n, p, hex48(address(0x301, s, 2 * p + 1, s % 8)), n))
lines.append('wait 300')
for s in range(32):
    for p in range(4):
        lines.append('at %d lsu %d load %s %02x' % (600 + s, (p + 1) % 4, hex48(address(0x301, s, 2 * p + 1, (s + 3) % 8)), 0x40 + s))
lines.append('wait 100')
files['sweep_beside_misses.txt'] = lines

for name, content in files.items():
    with open(os.path.join(out, name), 'w') as f:
        f.write('# generated by tests/generate_cases.py\n' + '\n'.join(content) + '\n')
# the model checker's counterexamples stand beside these and are replayed too
model_cases = [name for name in os.listdir(out) if name.startswith('murphi_') and name.endswith('.txt')]
with open(os.path.join(out, 'index.txt'), 'w') as f:
    f.write('\n'.join(sorted(files) + sorted(model_cases)) + '\n')
