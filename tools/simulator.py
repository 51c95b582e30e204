"""Event simulator commands of the testbench and the reset check."""


def command(file_list, top, seed, plusargs=(), random_start=None, build_threads=None):
    """Poppy in four states on the sources named in file_list.

    random_start is a (module, seed) pair whose registers start from random
    two-state values instead of unknown.
    """
    words = ["poppy", "sim", "-f", str(file_list), "--top", top, "--seed", str(seed)]
    if build_threads is not None:
        words += ["--build-threads", str(build_threads)]
    if random_start is not None:
        module, start_seed = random_start
        words += [f"--two-state=random:{start_seed}", "--two-state-module", module]
    return words + list(plusargs)
