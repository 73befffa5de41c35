#!/usr/bin/env python3
# RTL copy with one reset removed

import json
import os
import sys

target_root = sys.argv[1]
module_file = "rtl/xcor_host.sv"

# Copy every RTL file
files = json.load(open("design.json"))["files"]
for path in files:
    os.makedirs(os.path.join(target_root, os.path.dirname(path)), exist_ok=True)
    with open(path) as source, open(os.path.join(target_root, path), "w") as target:
        target.write(source.read())

# Take the reset off the header register
# Its valid flop then starts unknown and keeps that value, which reaches the strain FIFO pointers.
original = """  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      header_valid <= 1'b0;
    end else if (trigger_accept) begin"""
broken = """  always_ff @(posedge clk_smp) begin
    if (trigger_accept) begin"""
text = open(module_file).read()
if text.count(original) != 1:
    sys.exit(f"xstate_reset_removed: the header register's reset is not found once in {module_file}")
with open(os.path.join(target_root, module_file), "w") as target:
    target.write(text.replace(original, broken))
print(f"xstate_reset_removed: header_valid has no reset in {os.path.join(target_root, module_file)}")
