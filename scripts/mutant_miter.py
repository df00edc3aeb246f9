#!/usr/bin/env python3
# ==========================================================================
# mutant_miter.py : two-copy miter of the slice for mutant proofs
# ==========================================================================
"""Writes the miter of the slice and a mutant copy, and closes it for the
model checker.

    mutant_miter.py front DESIGN_JSON GOLD_RTL MUTANT_RTL OUT_DIR
    mutant_miter.py close FRONT_JSON MODEL_JSON
"""
import json
import re
import sys

MACROS = ("fakeram_256x64", "fakeram7_64x256")
CLOCK_GATE = "ICGx2_ASAP7_75t_L"
UNTAKEN = ("$adff", "$sdff", "$dffsr", "$aldff", "$dlatch", "$adlatch", "$mem_v2", "$ff")
TOP = "pce_miter"

# --------------------------------------------------------------------------
# Front: sources, boxes, miter top and the reading script
# --------------------------------------------------------------------------

BOXES = """\
(* blackbox *)
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
"""

MITER = """\
module pce_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [7:0]   scan_in,
  input  logic         macro_pins_differ,
  output logic         bad
);

  logic        gold_valid;
  logic        mutant_valid;
  logic [63:0] gold_data;
  logic [63:0] mutant_data;
  logic [7:0]  gold_scan;
  logic [7:0]  mutant_scan;
  logic        first;

  pce gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_valid (key_valid),
    .key_data  (key_data),
    .res_valid (gold_valid),
    .res_data  (gold_data),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (gold_scan)
  );

  pce_mutant mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_valid (key_valid),
    .key_data  (key_data),
    .res_valid (mutant_valid),
    .res_data  (mutant_data),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (mutant_scan)
  );

  // The first cycle loads the common start state and is not judged.
  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign bad = !first && (gold_valid != mutant_valid || gold_data != mutant_data
                          || gold_scan != mutant_scan || macro_pins_differ);

endmodule
"""


def front(design_json, gold_rtl, mutant_rtl, out_dir):
    files = json.load(open(design_json))["files"]
    names = [path.split("/")[-1] for path in files]

    # Every module and package of the mutant copy takes the suffix _mutant,
    # so that a mutant anywhere in the copy stays inside it.
    texts = {name: open(f"{mutant_rtl}/{name}").read() for name in names}
    declared = sorted({match for text in texts.values()
                       for match in re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M)})
    if "pce" not in declared:
        sys.exit(f"mutant_miter: no module pce in {mutant_rtl}")
    pattern = re.compile(r"\b(" + "|".join(declared) + r")\b")
    mutant_files = []
    for name, text in texts.items():
        path = f"{out_dir}/mutant_{name}"
        open(path, "w").write(pattern.sub(r"\1_mutant", text))
        mutant_files.append(path)
    open(f"{out_dir}/boxes.sv", "w").write(BOXES)
    open(f"{out_dir}/miter.sv", "w").write(MITER)

    sources = " ".join([f"{gold_rtl}/{name}" for name in names] + mutant_files)
    # Undefined choices of the text are settled before the copies part, so
    # that both read them alike.
    script = [
        f"read_slang --top {TOP} --ignore-assertions {out_dir}/boxes.sv {sources} {out_dir}/miter.sv",
        f"hierarchy -top {TOP}",
        "proc",
        "opt_expr -mux_undef",
        "flatten",
        "opt_clean",
        f"write_json {out_dir}/front.json",
    ]
    open(f"{out_dir}/front.ys", "w").write("\n".join(script) + "\n")

    # The x left in the hold arms of enable flip-flops is never selected, so
    # it is set to 0. Initial values are set to 0 as well, because the first
    # cycle loads every flip-flop.
    script = [
        f"read_json {out_dir}/model.json",
        f"hierarchy -top {TOP}",
        "check -assert",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "setundef -zero",
        "setundef -init -zero",
        f"write_aiger -zinit {out_dir}/model.aig",
    ]
    open(f"{out_dir}/back.ys", "w").write("\n".join(script) + "\n")


# --------------------------------------------------------------------------
# Close: shared macros, clock gates as enables, common start state
# --------------------------------------------------------------------------

def binary(value):
    return format(value, "032b")


class Module:
    def __init__(self, module):
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]
        self.next_bit = 1 + max(bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int))
        self.count = 0

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def add(self, kind, inputs, width=1, parameters=None):
        self.count += 1
        output = self.bits(width)
        connections = dict(inputs)
        connections["Y"] = output
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        if parameters is None:
            parameters = {"A_SIGNED": binary(0), "A_WIDTH": binary(len(inputs["A"])), "Y_WIDTH": binary(width)}
            if "B" in inputs:
                parameters.update({"B_SIGNED": binary(0), "B_WIDTH": binary(len(inputs["B"]))})
        self.cells[f"$miter${kind[1:]}${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}
        return output

    def gate(self, kind, a, b):
        return self.add(kind, {"A": a, "B": b})

    def mux(self, a, b, select):
        return self.add("$mux", {"A": a, "B": b, "S": select}, len(a), {"WIDTH": binary(len(a))})

    def rename_bits(self, mapping):
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [mapping.get(bit, bit) for bit in bits]
        for net in self.nets.values():
            net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]


def partner(name):
    if not name.startswith("gold."):
        sys.exit(f"mutant_miter: {name} is not in the gold copy")
    return "mutant." + name[len("gold."):]


def close(front_json, model_json):
    design = json.load(open(front_json))
    module = Module(design["modules"][TOP])
    cells = module.cells

    # ---- Macros ----------------------------------------------------------
    # Both copies read the same free data, and the miter requires that they
    # drive the same pins wherever a pin acts: the enable always, the write
    # enable and address when enabled, the write data when writing. Read
    # data is registered in the macro, so the pins of one cycle never
    # depend on the shared data of that cycle.
    differ = []
    macros = sorted(name for name, cell in cells.items() if cell["type"] in MACROS)
    gold_macros = [name for name in macros if name.startswith("gold.")]
    if not gold_macros or len(macros) != 2 * len(gold_macros):
        sys.exit(f"mutant_miter: macros do not pair between the copies: {macros}")
    renames = {}
    for name in gold_macros:
        gold, mutant = cells[name]["connections"], cells[partner(name)]["connections"]
        enable = gold["ce_in"]
        pins = module.gate("$ne", gold["ce_in"], mutant["ce_in"])
        control = module.gate("$or", module.gate("$ne", gold["we_in"], mutant["we_in"]),
                              module.gate("$ne", gold["addr_in"], mutant["addr_in"]))
        written = module.gate("$and", module.gate("$and", enable, gold["we_in"]),
                              module.gate("$ne", gold["wd_in"], mutant["wd_in"]))
        differ.append(module.gate("$or", pins, module.gate("$or", module.gate("$and", enable, control), written)))
        width = len(gold["rd_out"])
        free = module.add("$anyseq", {}, width, {"WIDTH": binary(width)})
        renames.update(zip(gold["rd_out"], free))
        renames.update(zip(mutant["rd_out"], free))
        del cells[name]
        del cells[partner(name)]
    module.rename_bits(renames)

    any_differ = differ[0]
    for term in differ[1:]:
        any_differ = module.gate("$or", any_differ, term)
    # The miter takes the flag as an input, which now comes from the pins
    flag = module.ports.pop("macro_pins_differ")["bits"]
    readers = [name for name, cell in cells.items()
               if any(flag[0] in bits for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "input")]
    if not isinstance(flag[0], int) or not readers:
        sys.exit("mutant_miter: the miter does not read macro_pins_differ")
    module.rename_bits({flag[0]: any_differ[0]})

    # ---- Clock gates -----------------------------------------------------
    # Scan enable is held at 0, so a gate passes the edge exactly when its
    # enable is high before it, which an enable flip-flop models.
    clock = module.ports["clk"]["bits"][0]
    gated = {}
    for name in [name for name, cell in cells.items() if cell["type"] == CLOCK_GATE]:
        pins = cells[name]["connections"]
        if pins["SE"] != ["0"] or pins["CLK"] != [clock]:
            sys.exit(f"mutant_miter: {name} is not a first-level gate with scan enable held low")
        gated[pins["GCLK"][0]] = pins["ENA"]
        del cells[name]

    for name, cell in cells.items():
        if cell["type"] == "$dff" and cell["connections"]["CLK"][0] in gated:
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = gated[cell["connections"]["CLK"][0]]
            cell["connections"]["CLK"] = [clock]

    # ---- Common start state ----------------------------------------------
    # Each flip-flop of the gold copy and its twin load the same free value
    # in the first cycle, so the copies start alike from any state.
    owner = {}
    for name, net in module.nets.items():
        if name.startswith(("gold.", "mutant.")):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    owner.setdefault(bit, (name, index))
    flop_at = {}
    for name, cell in cells.items():
        if cell["type"] in UNTAKEN:
            sys.exit(f"mutant_miter: {name} is a {cell['type']}, which the miter does not take")
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        if cell["connections"]["CLK"] != [clock]:
            sys.exit(f"mutant_miter: {name} has a clock other than clk")
        for bit in cell["connections"]["Q"]:
            flop_at[bit] = name

    first = module.nets["first"]["bits"]
    start_bits = []
    pairs = 0
    for name in sorted(set(flop_at.values())):
        q = cells[name]["connections"]["Q"]
        if q == first or not owner.get(q[0], ("",))[0].startswith("gold."):
            continue
        twin_q = []
        for bit in q:
            net, index = owner[bit]
            twin_q.append(module.nets[partner(net)]["bits"][index])
        twin = flop_at.get(twin_q[0])
        if twin is None or cells[twin]["connections"]["Q"] != twin_q:
            sys.exit(f"mutant_miter: {name} has no twin in the mutant copy")
        start = module.bits(len(q))
        start_bits += start
        for flop in (name, twin):
            pins = cells[flop]["connections"]
            pins["D"] = module.mux(pins["D"], start, first)
            if cells[flop]["type"] == "$dffe":
                pins["EN"] = module.gate("$or", pins["EN"], first)
        pairs += 1

    flops = len({name for name in flop_at.values()})
    if flops != 2 * pairs + 1:
        sys.exit(f"mutant_miter: {flops} flip-flops, but {pairs} pairs")
    module.ports["start_state"] = {"direction": "input", "bits": start_bits}
    module.nets["start_state"] = {"hide_name": 0, "bits": start_bits, "attributes": {}}

    # ---- Every read bit has a source -------------------------------------
    driven = {bit for port in module.ports.values() if port["direction"] == "input" for bit in port["bits"]}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                driven.update(bits)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                loose = [bit for bit in bits if isinstance(bit, int) and bit not in driven]
                if loose:
                    sys.exit(f"mutant_miter: {name} pin {port} reads {len(loose)} undriven bits")

    json.dump(design, open(model_json, "w"))
    print(f"macro pairs {len(gold_macros)}, clock gates {len(gated)}, flip-flop pairs {pairs}, "
          f"start bits {len(start_bits)}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "front":
        front(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "close":
        close(*sys.argv[2:])
    else:
        sys.exit(__doc__)
