"""Build and run a self-checking unit testbench that prints PASS, FAIL and DONE lines."""

import shutil
import subprocess

from file_harness import BUILD, ROOT


def build(top, sources):
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not on PATH")
    work = BUILD / top
    work.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / "rtl/pkg/lawu_pkg.sv")] + [str(ROOT / name) for name in sources]
    command = ["verilator", "--binary", "-Wno-fatal", "-j", "4", "--top-module", top,
               "-Mdir", str(work), "-o", top] + files
    subprocess.run(command, check=True, cwd=work, stdout=subprocess.DEVNULL, timeout=600)
    return work / top


def run(top, sources, expected):
    """Run ``top`` and return its PASS lines. Fails on any FAIL line, a missing DONE line or
    a missing expected check."""
    binary = build(top, sources)
    completed = subprocess.run([str(binary)], cwd=binary.parent, capture_output=True,
                               text=True, timeout=600)
    lines = completed.stdout.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    passes = [line for line in lines if line.startswith("PASS")]
    done = [line for line in lines if line.startswith("DONE")]
    assert completed.returncode == 0, completed.stdout + completed.stderr
    assert not failures, "\n".join(failures[:20])
    assert done == ["DONE 0 errors"], completed.stdout[-2000:]
    for name in expected:
        assert any(line.startswith(f"PASS {name}") for line in passes), (name, passes)
    return passes
