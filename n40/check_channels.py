"""Fails when the channel count of the derivative's RTL or netlist differs from its setting."""
import argparse
import re
import sys

# PER-CHANNEL REGISTERS
# One group from each unit that N_CHAN sizes, with the bits a channel takes in the first index.
# A packed vector of several bits a channel (credit) is written flat, one index a bit.
PER_CHANNEL = {
    "u_regs.cfg_chan_enable": 1,
    "u_regs.g_chan": 1,
    "u_gmp.gmp_sync": 1,
    "u_gmp.g_chan": 1,
    "u_slot_demux.chan_start": 1,
    "u_slot_demux.g_cm": 1,
    "u_loop.starting": 1,
    "u_loop.g_rate": 1,
    "u_phase_acc.credit": 2,
    "u_read_sched.has_credit": 1,
}

PARAMETER = re.compile(r"^\s*parameter\s+int\s+N_CHAN\s*=\s*(\d+)\b")
FLOP = re.compile(r"^\s*((?:DFF|SDF|ASYNC_DFF)\w*)\s+\\?(\S+)\s*\(")

parser = argparse.ArgumentParser()
parser.add_argument("--channels", type=int, required=True)
parser.add_argument("--rtl", help="the top's RTL, whose N_CHAN default must equal the setting")
parser.add_argument("--netlist", help="a synthesized or placed netlist")
args = parser.parse_args()
if not args.rtl and not args.netlist:
    parser.error("give --rtl, --netlist or both")

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


# RTL DEFAULT
if args.rtl:
    defaults = [int(match.group(1)) for match in map(PARAMETER.match, open(args.rtl)) if match]
    if len(defaults) != 1:
        miss(f"{args.rtl}: {len(defaults)} N_CHAN parameter lines, not one")
    else:
        print(f"rtl: N_CHAN default {defaults[0]} in {args.rtl}")
        if defaults[0] != args.channels:
            miss(f"rtl: N_CHAN default {defaults[0]}, setting {args.channels}")

# NETLIST REGISTERS
if args.netlist:
    channels = {group: set() for group in PER_CHANNEL}
    registers = dict.fromkeys(PER_CHANNEL, 0)
    flops = 0
    for line in open(args.netlist):
        match = FLOP.match(line)
        if not match:
            continue
        flops += 1
        name = match.group(2)
        for group in PER_CHANNEL:
            if name.startswith(group + "["):
                index = re.match(r"\[(\d+)\]", name[len(group):])
                if not index:
                    miss(f"netlist: register {name} has no channel index")
                    continue
                channels[group].add(int(index.group(1)) // PER_CHANNEL[group])
                registers[group] += 1
    print(f"netlist: {flops} registers in {args.netlist}")
    if flops == 0:
        miss("netlist: no register found")
    expected = set(range(args.channels))
    for group in PER_CHANNEL:
        found = channels[group]
        span = f"channels {min(found)} to {max(found)}" if found else "no channel"
        print(f"netlist: {group}: {registers[group]} registers, {len(found)} channels, {span}")
        absent = sorted(expected - found)
        above = sorted(found - expected)
        if absent:
            miss(f"netlist: {group}: channels {absent[0]} to {absent[-1]} absent ({len(absent)}), setting {args.channels}")
        if above:
            miss(f"netlist: {group}: channels {above[0]} to {above[-1]} above the setting {args.channels}")

if misses:
    print(f"channels: FAIL, {len(misses)} misses against the setting {args.channels}")
    sys.exit(1)
print(f"channels: PASS, {args.channels} channels")
