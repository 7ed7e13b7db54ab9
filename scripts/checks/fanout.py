# ------------------------------------------------------------------------------
# fanout.py  Loads of a net through repeaters
# ------------------------------------------------------------------------------


def fanout_ends(nets, loads, through, keep=None):
    """Loads reached from nets, last found first, stepping where through says.

    through(load) gives the nets beyond a load to walk on, or None to stop
    there. A load it stops at is kept unless keep(load) is false. Each net is
    walked once and unconnected ones (None) are passed over.
    """
    if isinstance(nets, str):
        raise TypeError(f"fanout_ends takes a list of nets, not the name {nets!r}")
    ends = []
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load in loads(net):
            onward = through(load)
            if onward is None:
                if keep is None or keep(load):
                    ends.append(load)
                continue
            # A bare name would be walked one character at a time
            if isinstance(onward, str):
                raise TypeError(f"through({load!r}) gave the name {onward!r}, not a list of nets")
            pending.extend(onward)
    return ends
