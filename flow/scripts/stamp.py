import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(inputs, design_jsons, names):
    paths = list(inputs)
    for design_json in design_jsons:
        with open(design_json) as handle:
            paths.extend(json.load(handle)["files"])
    total = hashlib.sha256()
    for path in sorted(set(paths)):
        total.update(path.encode())
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    for name in sorted(names):
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    return total.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--json", nargs="*", default=[])
parser.add_argument("--vars", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()

missing = [path for path in arguments.inputs if not os.path.exists(path)]
if missing:
    sys.exit(f"{arguments.stage}: missing inputs {' '.join(missing)}")

os.makedirs(arguments.dir, exist_ok=True)
stamp = os.path.join(arguments.dir, "stamp")
current = digest(arguments.inputs, arguments.json, arguments.vars)
if os.path.exists(stamp):
    with open(stamp) as handle:
        if handle.read().split()[0] == current:
            print(f"{arguments.stage}: inputs unchanged, kept {arguments.dir}")
            sys.exit(0)
    os.remove(stamp)

command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
print(f"{arguments.stage}: {' '.join(command)}", flush=True)
start = time.time()
with open(os.path.join(arguments.dir, "log.txt"), "w") as log:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        log.flush()
        sys.stdout.write(line)
    status = process.wait()
elapsed = time.time() - start
print(f"{arguments.stage}: exit {status} after {elapsed:.0f} s", flush=True)
if status != 0:
    sys.exit(status)
with open(stamp, "w") as handle:
    handle.write(f"{current} {elapsed:.0f}\n")
