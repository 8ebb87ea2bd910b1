# =============================================================================
# patch_models.py
# Kit cell models adapted for Verilator simulation
# =============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# -----------------------------------------------------------------------------
# Delayed nets
# -----------------------------------------------------------------------------

# The models drive their delayed_* nets only from $setuphold, which Verilator
# ignores, so each one is tied to its pin.
tied = 0


def tie_delayed(match):
    global tied
    names = [name.strip() for name in match.group(1).split(",")]
    lines = [match.group(0)]
    for name in names:
        lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
        tied += 1
    return "\n".join(lines)


text = re.sub(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie_delayed, text, flags=re.M)

# -----------------------------------------------------------------------------
# Sequential primitives
# -----------------------------------------------------------------------------

# Verilator evaluates a sequential UDP in the same pass as its inputs, so a
# chain of flops shifts through in one edge. The reset flop and the latch are
# replaced by plain processes with the same table for 0 and 1 inputs.
replaced = 0
for primitive in ("ihp_dff_r", "ihp_latch"):
    text, count = re.subn(rf"^(\s*){primitive} \(", rf"\1{primitive}_process u_state (", text, flags=re.M)
    replaced += count

text += """
module ihp_dff_r_process (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else q <= d;
endmodule

module ihp_latch_process (output reg q, input v, input clk, input d);
  always @*
    if (clk) q = d;
endmodule
"""

open(target, "w").write(text)
print(f"{tied} delayed nets tied, {replaced} primitive instances replaced")
