# ============================================================================
# proof.py : shared steps of the mutant proofs
# ============================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def mutate(source, old, new, out_dir):
    """Copy one RTL file with exactly one change, its module renamed NAME_mutant."""
    text = (ROOT / source).read_text()
    if text.count(old) != 1:
        fail(f"{source}: the text to change occurs {text.count(old)} times, 1 expected")
    text = text.replace(old, new)
    text, renamed = re.subn(r"^module (\w+)", r"module \1_mutant", text, count=1, flags=re.M)
    if renamed != 1:
        fail(f"{source}: no module header")
    path = pathlib.Path(out_dir) / (pathlib.Path(source).stem + "_mutant.sv")
    path.write_text(text)
    return path


def run(command, log, cwd, timeout=None):
    """Run one tool, keep its output in log, and return the output."""
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    text = pathlib.Path(log).read_text()
    return result.returncode, text


def fail(message, kind="PROOF"):
    print(f"{kind} FAIL {message}")
    sys.exit(1)


def passed(message, kind="PROOF"):
    print(f"{kind} PASS {message}")


def instrument(source, checks, out_dir):
    """Copy one RTL module with its own assertions dropped and checks added before endmodule."""
    text = (ROOT / source).read_text()
    text = re.sub(r"^\s*assert property \(.*?\);[ \t]*$", "", text, flags=re.M | re.S)
    head, tail = text.rsplit("endmodule", 1)
    path = pathlib.Path(out_dir) / pathlib.Path(source).name
    path.write_text(head + checks + "\nendmodule" + tail)
    return path


def sby(name, top, files, out_dir, engine="smtbmc yices", depth=8):
    """Prove every assertion of top by k-induction from a start of zeros."""
    out_dir = pathlib.Path(out_dir)
    # the clock gates keep their latch, so gated registers see their own edges
    files = [pathlib.Path(file) for file in files] + [ROOT / "tests/mutants/gate_cell.sv"]
    config = f"""[options]
mode prove
depth {depth}
multiclock on

[engines]
{engine}

[script]
read_slang {' '.join(file.name for file in files)} --top {top}
hierarchy -top {top}
prep -top {top}
setundef -init -zero
flatten

[files]
""" + "".join(f"{file}\n" for file in files)
    (out_dir / f"{name}.sby").write_text(config)
    status, log = run(["sby", "-f", f"{name}.sby"], out_dir / f"{name}.log", out_dir)
    return status == 0 and re.search(r"DONE \(PASS", log) is not None, log
