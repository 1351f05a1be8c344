import os
import re
import sys

# The kit's flops and latches switch Q in zero time, so in Icarus a flop behind a deeper clock
# branch samples its neighbour's new value. Every flop and latch primitive gets 100 ps on Q.
PRIMITIVE = re.compile(r"^(\s*ihp_(?:dff|latch)\w*)\s*\(", re.MULTILINE)

SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def kit_path(*names):
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", *names)
    if not os.path.isfile(path):
        raise SystemExit(f"missing kit model {path}")
    return path


def kit_cells():
    with open(kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")) as file:
        return file.read()


def sram_models():
    return [kit_path("sg13g2_sram", "verilog", name) for name in SRAM_MODELS]


def write_models(out):
    text, count = PRIMITIVE.subn(r"\1 #0.1 (", kit_cells())
    if count < 10:
        raise SystemExit(f"Q delay matched only {count} primitives in the kit cell models")
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, "sg13g2_stdcell_q_delay.v")
    with open(target, "w") as file:
        file.write(text)
    return [target, kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v")]


# VERILATOR
# Verilator updates a UDP's output at once, so a flop behind a deeper clock branch samples its
# neighbour's new value. Each flop primitive becomes a module with a nonblocking assignment, as
# an RTL flop would be. The kit's flops use only these two.
FLOP_MODELS = """module ihp_dff_r_nonblocking (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule

module ihp_dff_sr_1_nonblocking (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (s)
      q <= 1'b1;
    else if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule
"""
FLOP_PRIMITIVES = ("ihp_dff_r", "ihp_dff_sr_1")
INSTANCE = re.compile(r"^(\s*)(ihp_\w+)\s*\(", re.MULTILINE)


def verilator_cell(match):
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", match.group(0), flags=re.S)

    # Verilator ignores specify blocks, whose timing checks drive the delayed_ copies of the pins.
    delayed = [name.strip() for names in re.findall(r"\bwire\s+(delayed_[^;]*);", text) for name in names.split(",")]
    assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
    text = text[:text.rindex("endmodule")] + assigns + "endmodule"

    # Primitives get instance names, since an unnamed one appears in the SAIF as $unnamedudp,
    # which OpenSTA cannot read.
    count = 0

    def instance(found):
        nonlocal count
        count += 1
        primitive = found.group(2)
        if primitive.startswith("ihp_dff"):
            if primitive not in FLOP_PRIMITIVES:
                raise SystemExit(f"no nonblocking model of the kit's flop primitive {primitive}")
            return f"{found.group(1)}{primitive}_nonblocking u_state ("
        return f"{found.group(1)}{primitive} u_primitive{count} ("

    return INSTANCE.sub(instance, text)


def write_verilator_models(out):
    text, count = re.subn(r"^module\s.*?^endmodule", verilator_cell, kit_cells(), flags=re.S | re.M)
    flops = text.count("_nonblocking u_state (")
    if count < 50 or flops < 5:
        raise SystemExit(f"the Verilator models found only {count} cells and {flops} flops in the kit")
    os.makedirs(out, exist_ok=True)
    cells = os.path.join(out, "sg13g2_stdcell_verilator.v")
    with open(cells, "w") as file:
        file.write(text)
    flop_models = os.path.join(out, "sg13g2_flops_verilator.v")
    with open(flop_models, "w") as file:
        file.write(FLOP_MODELS)
    return [kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v"), flop_models, cells]


if __name__ == "__main__":
    print(" ".join(write_models(sys.argv[1])))
