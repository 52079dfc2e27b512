# -----------------------------------------------------------------------------
# simulation.py : Icarus builds of the chip for the check scripts
# -----------------------------------------------------------------------------
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

CELL_MODELS = PLATFORM / "verilog" / "sg13g2_stdcell.v"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_MODELS = PDK / "libs.ref" / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_DIR = PDK / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_WRAPPERS = [SRAM_DIR / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                 SRAM_DIR / "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
SRAM_1P_CORE = SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SRAM_2P_CORE = SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# The kit's flops and latches have no delay from clock to Q. Behind a clock
# tree, clock gate or clock mux, a flop then samples data that a flop on an
# earlier branch has already changed in the same time step, so every Q gets
# 100 ps in the run-time copy.
Q_DELAY_NS = 0.1


class CheckError(Exception):
    pass


def fail(check, text):
    print(f"{check}: FAIL, {text}")
    sys.exit(1)


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"no {what} {path}")
    return Path(path)


def delayed_cell_models(work):
    text = require(CELL_MODELS, "cell models").read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({Q_DELAY_NS}) (\1, ", text)
    if count < 20:
        raise CheckError(f"{CELL_MODELS} has {count} Q outputs, expected 20 or more")
    path = Path(work) / "sg13g2_stdcell_delayed.v"
    path.write_text(text)
    return path


def faulty_sram_core(work, top, macro, address, bit):
    """Copy of the behavioural SRAM core with one cell stuck at 1 in one instance."""
    two_port = macro.startswith("u_best_")
    source = require(SRAM_2P_CORE if two_port else SRAM_1P_CORE, "SRAM model")
    text = source.read_text()

    # Every write of the chosen cell stores 1
    width = "P_DATA_WIDTH"
    stuck = ("\nparameter integer STUCK_ADDRESS = -1;\n"
             "parameter integer STUCK_BIT = 0;\n")
    if two_port:
        pattern = r"\(A_DIN_MUX & A_BM_MUX\)|\(B_DIN_MUX & B_BM_MUX\)"
        replace = {
            "(A_DIN_MUX & A_BM_MUX)": "((A_DIN_MUX & A_BM_MUX) | stuck_a)",
            "(B_DIN_MUX & B_BM_MUX)": "((B_DIN_MUX & B_BM_MUX) | stuck_b)",
        }
        stuck += (f"wire [{width}-1:0] stuck_a = (A_ADDR_MUX == STUCK_ADDRESS) << STUCK_BIT;\n"
                  f"wire [{width}-1:0] stuck_b = (B_ADDR_MUX == STUCK_ADDRESS) << STUCK_BIT;\n")
    else:
        pattern = r"\(DIN_MUX & BM_MUX\)"
        replace = {"(DIN_MUX & BM_MUX)": "((DIN_MUX & BM_MUX) | stuck_mask)"}
        stuck += f"wire [{width}-1:0] stuck_mask = (ADDR_MUX == STUCK_ADDRESS) << STUCK_BIT;\n"

    text, count = re.subn(pattern, lambda match: replace[match.group(0)], text)
    if count == 0:
        raise CheckError(f"{source} has no write data expression to fault")
    text, count = re.subn(r"(//BIST-MUX)", stuck + r"\n\1", text, count=1)
    if count != 1:
        raise CheckError(f"{source} has no BIST multiplexer comment to place the fault")
    core = Path(work) / source.name.replace(".v", "_stuck.v")
    core.write_text(text)

    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    select = Path(work) / "fault_select.v"
    select.write_text(
        "module fault_select;\n"
        f"  defparam {top}.dut.\\u_core.{macro}.u_macro .i_{module}.STUCK_ADDRESS = {address};\n"
        f"  defparam {top}.dut.\\u_core.{macro}.u_macro .i_{module}.STUCK_BIT = {bit};\n"
        "endmodule\n")
    return core, select, two_port


def elaborated_rtl(work, log):
    """The RTL as Yosys elaborates it, flat and without optimisation."""
    design = json.loads(require(ROOT / "design.json", "design file").read_text())
    sources = " ".join(str(ROOT / name) for name in design["files"])
    output = Path(work) / "rtl_elaborated.v"
    wrappers = " ".join(str(require(path, "SRAM model")) for path in SRAM_WRAPPERS)
    script = (f"read_liberty -lib {require(CELL_LIBERTY, 'cell Liberty')}; "
              f"read_verilog -lib -DFUNCTIONAL {wrappers} {require(IO_MODELS, 'pad models')}; "
              f"read_slang --top {design['top']} {sources}; "
              f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {output}")
    run(["yosys", "-q", "-p", script], log, 600)
    return output


def bond_pad_model(work):
    """The kit's bond pad is a layout cell without a model; a netlist from the
    database still names it on every pad port."""
    path = Path(work) / "bondpad_70x70.v"
    path.write_text("module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n")
    return path


def model_files(work, sram_cores=None):
    files = [delayed_cell_models(work), require(IO_MODELS, "pad models"), bond_pad_model(work)]
    files += [require(path, "SRAM model") for path in SRAM_WRAPPERS]
    files += sram_cores or [require(SRAM_1P_CORE, "SRAM model"), require(SRAM_2P_CORE, "SRAM model")]
    return files


def run(command, log, timeout):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        stream.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout


def simulate(work, top, design_files, plusargs=(), timeout=1800, extra_tops=()):
    """Compile with Icarus and run; returns the simulator's output."""
    work = Path(work)
    log = work / "simulation.log"
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", SCRIPTS, "-o", binary, "-s", top]
    for name in extra_tops:
        command += ["-s", name]
    command += [SCRIPTS / f"{top}.sv"] + list(design_files)
    run(command, log, 600)
    return run(["vvp", "-n", binary] + list(plusargs), log, timeout)
