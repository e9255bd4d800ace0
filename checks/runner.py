import subprocess
import sys


def fail(check, message):
    sys.exit(f"{check}: {message}")


def run(check, command, log, seconds):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        fail(check, f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(check, f"{command[0]} ran over {seconds} s, see {log}")
    if result.returncode:
        fail(check, f"{command[0]} failed, see {log}")
