#!/usr/bin/env python3
# memory_log.py LOG NAME=PIDFILE ...   samples every 10 s until LOG.stop appears
# memory_log.py --summary LOG          peaks of each tree, and of the machine while two or more ran
# Samples are in MiB; the summary gives GB of 10^6 kB, the unit of the project's other memory figures, which come
# from GNU time's and /proc/meminfo's kB (1,024 bytes).
import os
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":", 1)
            values[key] = int(value.split()[0])
    return (values["MemTotal"] - values["MemAvailable"]) // 1024


def processes():
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                fields = f.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE") // (1024 * 1024)
    return children, rss


def tree_mb(root, children, rss):
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def summary(log):
    peaks = {}
    machine = 0
    overlap = 0
    samples = 0
    with open(log) as f:
        for line in f:
            fields = line.split()
            if len(fields) < 2 or not all(field.lstrip("-").isdigit() for field in fields[:2]):
                sys.exit(f"memory_log: line {samples + 1} of {log} can't be read")
            samples += 1
            used = int(fields[1])
            machine = max(machine, used)
            running = 0
            for part in fields[2:]:
                name, _, size = part.partition("=")
                peaks[name] = max(peaks.get(name, 0), int(size))
                running += int(size) > 0
            if running >= 2:
                overlap = max(overlap, used)
    if samples == 0:
        sys.exit(f"memory_log: {log} has no sample")
    def gb(mib):
        return mib * 1024 / 1e6

    for name, peak in peaks.items():
        print(f"{name}: peak {gb(peak):.1f} GB")
    print(f"machine: peak {gb(machine):.1f} GB, {gb(overlap):.1f} GB while two or more ran, {samples} samples")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--summary":
        return summary(sys.argv[2])
    if len(sys.argv) < 3 or any("=" not in arg for arg in sys.argv[2:]):
        sys.exit("usage: memory_log.py LOG NAME=PIDFILE ... | --summary LOG")
    log = sys.argv[1]
    trees = [arg.split("=", 1) for arg in sys.argv[2:]]
    while not os.path.exists(log + ".stop"):
        children, rss = processes()
        parts = [str(int(time.time())), str(meminfo())]
        for name, pidfile in trees:
            size = 0
            if os.path.exists(pidfile):
                with open(pidfile) as f:
                    text = f.read().strip()
                if text.isdigit() and int(text) in rss:
                    size = tree_mb(int(text), children, rss)
            parts.append(f"{name}={size}")
        with open(log, "a") as f:
            f.write(" ".join(parts) + "\n")
        time.sleep(10)


if __name__ == "__main__":
    main()
