# Releases 1.0 to 1.5: STATUS has no writable bit, so bit 5 of the write data goes unread. Revision C reads it for
# STATUS.error_seen (write one to clear), and its configuration leaves this file out.
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[5]"]
reason = "a reserved bit of the written registers before revision C, whose STATUS.error_seen is cleared by writing it"
