# A router that sends a read past a queued snoop of its own line, without the
# assertion that would report it: the top bench's ordering run (its
# snoop_order part) must fail.
s/ && !read_behind_snoop && read_room;/ \&\& read_room;/
/read sent past a snoop of its line/d
