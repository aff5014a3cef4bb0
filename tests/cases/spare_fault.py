#!/usr/bin/env python3
"""Copy a tss DEF with one fault in its spare cells, and print the failure that the spare check must give.

usage: spare_fault.py GOOD.def BAD.def FAULT
FAULT is one of gate_output, untied_input, tck_clock, gated_clock, missing_flop.
"""
import re
import sys


def move_pin(text, instance, pin, net):
    """Takes a pin off its net and puts it on another."""
    text, found = re.subn(rf"\s*\( {re.escape(instance)} {pin} \)", "", text, count=1)
    if not found:
        sys.exit(f"spare fault: {instance} {pin} is on no net")
    return add_pin(text, instance, pin, net)


def add_pin(text, instance, pin, net):
    text, found = re.subn(rf"^(\s*- {re.escape(net)}) ", rf"\1 ( {instance} {pin} ) ", text, count=1, flags=re.M)
    if not found:
        sys.exit(f"spare fault: no net {net}")
    return text


def nets_section(text):
    return text[text.index("\nNETS "):]


def gate_output(text):
    """A spare NAND's output joined to the chain link of the cluster's flop."""
    net = re.search(r"^\s*- (\S+) [^;]*?\( spare_0_flop QN \)", nets_section(text), re.M).group(1)
    return add_pin(text, "spare_0_nand2_0", "Y", net), "spare_0_nand2_0 output Y is connected"


def untied_input(text):
    """One input of a spare gate left open."""
    text, found = re.subn(r"\s*\( spare_5_aoi22 B2 \)", "", text, count=1)
    if not found:
        sys.exit("spare fault: spare_5_aoi22 B2 is on no net")
    return text, "spare_5_aoi22 input B2 is not tied low"


def tck_clock(text):
    """A TAP spare flop clocked from the core clock."""
    net = re.search(r"^\s*- (\S+) [^;]*?\( PIN clk \)", nets_section(text), re.M).group(1)
    return move_pin(text, "spare_tck_flop_0", "CLK", net), "spare_tck_flop_0 CLK is not on the tck tree"


def gated_clock(text):
    """A spare scan flop behind a clock gate."""
    gate = re.search(r"^\s*- (\S+) ICGx\d+_ASAP7_75t_\w+ ", text, re.M).group(1)
    net = re.search(rf"^\s*- (\S+) [^;]*?\( {re.escape(gate)} GCLK \)", nets_section(text), re.M).group(1)
    return move_pin(text, "spare_3_flop", "CLK", net), "spare_3_flop CLK is not on the clk tree"


def missing_flop(text):
    """A spare flop taken out, with its connections."""
    text, found = re.subn(r"^\s*- spare_79_flop SDFHx1_ASAP7_75t_R [^;]*;\n", "", text, count=1, flags=re.M)
    if not found:
        sys.exit("spare fault: no spare_79_flop")
    text = re.sub(r"\s*\( spare_79_flop \w+ \)", "", text)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, count=1, flags=re.M)
    return text, r"spare_79_flop \(SDFHx1_ASAP7_75t_R\) is missing"


FAULTS = {function.__name__: function for function in (gate_output, untied_input, tck_clock, gated_clock, missing_flop)}

if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
    sys.exit(__doc__)
good, bad, fault = sys.argv[1:]
text, expect = FAULTS[fault](open(good).read())
open(bad, "w").write(text)
print(f"expect: {expect}")
