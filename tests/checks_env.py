"""Environment of the project's checks, as scripts/checks.mk sets it."""

import os
import shlex
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def check_env():
    line = subprocess.run(["make", "-s", "check-env"], cwd=ROOT, capture_output=True, text=True,
                          check=True).stdout.strip()
    env = dict(os.environ)
    for word in shlex.split(line):
        name, value = word.split("=", 1)
        env[name] = value
    return env


def run(arguments, out_dir):
    """Runs a check script from the project's root; returns its exit status and output."""
    result = subprocess.run(["python3"] + arguments + ["--out", str(out_dir)], cwd=ROOT, env=check_env(),
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr
