"""Names as the timer spells them."""


def timer_name(name):
    """A net or instance name as the timer and the judge spell it. The
    database escapes brackets that are not bus bits, and both drop that escape."""
    return name.replace("\\", "")
