#!/usr/bin/env python3
import pathlib
import subprocess
import sys

BUILD = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/murphi") / "planted"
MODELS = pathlib.Path(__file__).resolve().parent

# name, model, text to replace, replacement, words expected in the verifier's report
PLANTED = [
    ("slot freed without waiting for the ack", "messages",
     """  ==>
  begin
    table[s].done_sent := true;
    send_done(s);""",
     """  ==>
  var message: down_message_t;
  begin
    free_slot(s);
    undefine message;
    message.kind := D_FREED;
    send_down(message);""",
     "failed"),
    ("inv keeps the valid bit", "messages",
     """      ways[m.way].valid := false;
      undefine ways[m.way].tag;""",
     """      undefine ways[m.way].tag;""",
     "failed"),
    ("no slot_freed pulse", "messages",
     """          message.kind := D_FREED;
          send_down(message);""",
     """          message.kind := D_FREED;""",
     "deadlock"),
    ("miss without a slot waits at the FIFO head", "messages",
     """    miss_count > 0
    & (miss_fifo[0].kind = U_ACK""",
     """    miss_count > 0
    & (miss_fifo[0].kind = U_ACK | slot_of(miss_fifo[0].node, S_PENDING)
       | slot_of(miss_fifo[0].node, S_FILLED) | lookup_allocates(miss_fifo[0].node))
    & (miss_fifo[0].kind = U_ACK""",
     "deadlock"),
    ("ack token while a slot is in REPLAY", "messages",
     "    done_recorded[s] & no_replay_slot()",
     "    done_recorded[s]",
     "replayed request missed"),
    ("late replay without a second done", "messages",
     "  RESEND_DONE: true;", "  RESEND_DONE: false;",
     "replayed request missed"),
    ("slot FILLED at the error beat", "messages",
     "  FILLED_AT_ERROR_BEAT: false;", "  FILLED_AT_ERROR_BEAT: true;",
     "read data for a free slot"),
    ("crossbar ignores the parent rule", "pipeline",
     "m.inflight[c] & c != e & !m.forward_root[c] & m.forward_parent[c] = e",
     "false",
     "box overwritten while a child still needs it"),
    ("WAIT issued while its parent is pending", "pipeline",
     "& (m.request[e].root | m.request[e].parent = e | !m.pending[m.request[e].parent]) then",
     "then",
     "decoded against the wrong parent box"),
    ("inv keeps the valid bit", "pipeline",
     "      n.ways[m.inv_port.way].valid := false;\n",
     "",
     "hit reads a line other than the one that matched"),
    ("line write one cycle after the skipped issue", "pipeline",
     "      n.fill.stage := F_LINE;",
     "      n.fill.stage := F_LINE;\n      line_write := true;",
     "line read and line write in one cycle"),
]


def run(name, model, old, new, expected):
    source = (MODELS / f"{model}.m").read_text()
    if source.count(old) != 1:
        print(f"FAIL  {model}: {name}: the text to replace is not found exactly once")
        return False
    stem = BUILD / (model + "_" + "_".join(name.replace(",", "").split()))
    stem.parent.mkdir(parents=True, exist_ok=True)
    stem.with_suffix(".m").write_text(source.replace(old, new))
    subprocess.run(["rumur", "--quiet", "--threads", "4", "--deadlock-detection", "stuck",
                    "--output", str(stem.with_suffix(".c")), str(stem.with_suffix(".m"))], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread", "-o", str(stem), str(stem.with_suffix(".c"))],
                   check=True)
    try:
        result = subprocess.run([str(stem)], capture_output=True, text=True, timeout=300)
        report = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        report, code = "timeout", None
    stem.with_suffix(".log").write_text(report)
    found = [line.strip() for line in report.splitlines()
             if "failed" in line or "deadlock" in line or "liveness" in line]
    caught = code == 1 and any(expected in line for line in found)
    print(f"{'ok   ' if caught else 'FAIL '} {model}: {name}: {found[0] if found else report[-200:]}")
    return caught


if __name__ == "__main__":
    results = [run(*case) for case in PLANTED]
    sys.exit(0 if all(results) else 1)
