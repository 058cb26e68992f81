#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("module")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--partition", help="chains file of the partition that the level holds as black boxes")
parser.add_argument("--partition-module", default="l1d_slice")
parser.add_argument("--svh", required=True)
parser.add_argument("--swap", help="cross the scan inputs of the second and third flops of this chain in a copy of the netlist")
parser.add_argument("--swap-netlist", help="where the copy goes")
options = parser.parse_args()


def fail(message):
    print(f"FAIL chain_trace {message}")
    sys.exit(1)


try:
    text = open(options.netlist).read()
except OSError as error:
    fail(f"cannot read {options.netlist}: {error.strerror}")

start = re.search(r"^\s*module\s+" + re.escape(options.module) + r"\b", text, re.M)
if not start:
    fail(f"module {options.module} not found in {options.netlist}")
end = text.find("endmodule", start.end())
if end < 0:
    fail(f"module {options.module} has no endmodule")
body = text[start.end():end]

# partition chains, as this script wrote them for the partition's own netlist
partition = {}
if options.partition:
    try:
        for line in open(options.partition):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                partition[int(fields[1])] = (int(fields[2]), int(fields[3]))
    except (OSError, ValueError):
        fail(f"cannot read partition chains from {options.partition}")
    if not partition:
        fail(f"no partition chains in {options.partition}")

name = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
statement = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def clean(token):
    token = token.strip()
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


# loads of every net
loads = {}
cells = {}
aliases = {}
for match in re.finditer(r"assign\s+(" + name + r")\s*=\s*(" + name + r")\s*;", body):
    aliases[clean(match.group(1))] = clean(match.group(2))

for match in statement.finditer(body):
    master, instance, pins = match.group(1), clean(match.group(2)), match.group(3)
    if master in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    cells[instance] = master
    for pin_match in connection.finditer(pins):
        pin, net = pin_match.group(1), pin_match.group(2).strip()
        if net.startswith("{"):
            members = [clean(token) for token in net[1:-1].split(",")]
            width = len(members)
            for index, member in enumerate(members):
                key = (instance, f"{pin}[{width - 1 - index}]")
                loads.setdefault(member, []).append(key)
        elif net:
            loads.setdefault(clean(net), []).append((instance, pin))

pin_net = {}
for net, pins in loads.items():
    for key in pins:
        pin_net[key] = net

for target, source in aliases.items():
    loads.setdefault(source, []).append(("<port>", target))

scan_flops = {instance for instance, master in cells.items() if master.startswith("SDFH")}
buffer_masters = re.compile(r"^(BUF|HB)")
inverter_masters = re.compile(r"^INV")
if not scan_flops and not partition:
    fail(f"no scan flops in {options.netlist}")


# scan inputs and ports that a net reaches through buffers and inverters
def next_stage(net):
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            reached.append(("port", current, inversions))
        for instance, pin in loads.get(current, []):
            if instance == "<port>":
                pending.append((pin, inversions))
                continue
            master = cells[instance]
            if master.startswith("SDFH") and pin == "SI":
                reached.append(("flop", instance, inversions))
            elif master == options.partition_module and pin.startswith("scan_in["):
                reached.append(("partition", (instance, int(pin[8:-1])), inversions))
            elif pin == "A" and buffer_masters.match(master):
                pending.append((pin_net.get((instance, "Y")), inversions))
            elif pin == "A" and inverter_masters.match(master):
                pending.append((pin_net.get((instance, "Y")), inversions + 1))
    return reached


visited = {}
results = []
swap_pair = None
for chain in range(options.chains):
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    flops = []
    error = None
    while True:
        reached = next_stage(net)
        if len(reached) != 1:
            names = ", ".join(str(item[1]) for item in reached) or "nothing"
            error = f"link after {length} stages reaches {names}"
            break
        kind, target, path_inversions = reached[0]
        inversions += path_inversions
        if kind == "port":
            if target != f"scan_out[{chain}]":
                error = f"ends at {target}"
            break
        if kind == "flop":
            if target in visited:
                error = f"{target} is already on chain {visited[target]}"
                break
            visited[target] = chain
            flops.append(target)
            length += 1
            inversions += 1
            net = pin_net.get((target, "QN"))
        else:
            instance, index = target
            if index not in partition:
                error = f"no partition chain {index} for {instance}"
                break
            part_length, part_inversions = partition[index]
            length += part_length
            inversions += part_inversions
            net = pin_net.get((instance, f"scan_out[{index}]"))
        if net is None:
            error = f"output of stage {length} is unconnected"
            break
    if error:
        print(f"FAIL chain_trace chain {chain} {error}")
    results.append((chain, length, inversions % 2, error, flops[-1] if flops else "none"))
    if options.swap is not None and int(options.swap) == chain and len(flops) >= 3:
        swap_pair = flops[1], flops[2]

unchained = scan_flops - set(visited)
print(f"flops {len(scan_flops)} chained {len(visited)} unchained {len(unchained)}")
for instance in sorted(unchained)[:5]:
    print(f"  not on a chain: {instance}")

with open(options.svh, "w") as out:
    out.write(f"localparam int CHAINS = {options.chains};\n")
    out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(r[1]) for r in results) + "};\n")
    out.write("localparam bit CHAIN_INVERT [CHAINS] = '{" + ", ".join(f"1'b{r[2]}" for r in results) + "};\n")
with open(options.svh.rsplit(".", 1)[0] + ".txt", "w") as out:
    for chain, length, invert, error, _ in results:
        if not error:
            out.write(f"chain {chain} {length} {invert}\n")

for chain, length, invert, error, last in results:
    if not error:
        print(f"chain {chain}: {length} stages, output {'inverted' if invert else 'true'}, last flop {last}")

# planted fault: the second and third flops of a chain take each other's scan input
if options.swap is not None:
    if not swap_pair or not options.swap_netlist:
        fail(f"chain {options.swap} has no link to break")
    first, second = swap_pair
    first_net = pin_net[(first, "SI")]
    second_net = pin_net[(second, "SI")]
    copy = text
    for instance, old, new in ((first, first_net, second_net), (second, second_net, first_net)):
        header = re.compile(re.escape(cells[instance]) + r"\s+" + re.escape(instance) + r"\s*\(")
        found = header.search(copy, start.end())
        if not found:
            fail(f"cannot find {instance} in the netlist text")
        position = found.end()
        pin = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
        hit = pin.search(copy, position)
        if not hit or copy.find(";", position) < hit.start():
            fail(f"cannot find the scan input of {instance}")
        copy = copy[:hit.start()] + f".SI({new} )" + copy[hit.end():]
    open(options.swap_netlist, "w").write(copy)
    print(f"planted: {first} and {second} cross their scan inputs")

if unchained or any(result[3] for result in results):
    sys.exit(1)
